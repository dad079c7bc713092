# Hand-off views for the integration, from the final database: layout, abstract, netlist,
# SPEF, a timing model at each corner and the sign-off constraints, each mode's in one file.
HANDOFF       := build/handoff
HANDOFF_FROM  := $(FLOW)/final
HANDOFF_LOGS  := $(FLOW)/handoff
HANDOFF_CHECKS := build/checks
HANDOFF_DB    := $(HANDOFF_FROM)/$(DESIGN).odb
MODE_SDCS     := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
MODEL_CORNERS := SS FF
MODEL_LIBS    := $(foreach corner,$(MODEL_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_SDCS  := $(addprefix $(HANDOFF)/,$(notdir $(MODE_SDCS)))
HANDOFF_FILES := $(addprefix $(HANDOFF)/$(DESIGN),.gds .lef .v .spef) $(HANDOFF_SDCS) $(MODEL_LIBS) \
                 $(HANDOFF)/grade_setup.py $(HANDOFF)/clock_trunk.rpt
# largest gap between a model and the block at a compared port
MODEL_TOLERANCE_PS := 5

# $(1) script, $(2) log, $(3) view if one, $(4) further environment
define handoff_stage
	@mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	FLOW_STAGE=$(1) RESULTS_DIR=$(abspath $(HANDOFF_LOGS)) HANDOFF_DIR=$(abspath $(HANDOFF)) $(if $(3),VIEW=$(abspath $(3))) \
	  INPUT_DB=$(abspath $(HANDOFF_DB)) INPUT_SPEF=$(abspath $(HANDOFF_FROM)/$(DESIGN).spef) $(4) \
	  $(PNR_RUN) > $(HANDOFF_LOGS)/$(2).log 2>&1 || { tail -40 $(HANDOFF_LOGS)/$(2).log; exit 1; }
endef

.PHONY: handoff
handoff: $(HANDOFF_FILES) $(HANDOFF_LOGS)/checked
	$(MAKE) --no-print-directory check-handoff-sdc CHECK_HANDOFF_NETLIST=$(HANDOFF)/$(DESIGN).v CHECK_HANDOFF_SDC_DIR=$(HANDOFF) \
	  CHECKS=$(HANDOFF_CHECKS)

$(HANDOFF)/$(DESIGN).gds: $(HANDOFF_FROM)/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).v: $(HANDOFF_FROM)/$(DESIGN).v
	@mkdir -p $(@D)
	cp $< $@

# the last stage writes the SPEF beside the final database
$(HANDOFF)/$(DESIGN).spef: $(HANDOFF_DB)
	@mkdir -p $(@D)
	cp $(HANDOFF_FROM)/$(DESIGN).spef $@

$(HANDOFF)/grade_setup.py: scripts/grade_setup.py
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/clock_trunk.rpt: $(HANDOFF_FROM)/$(DESIGN).def scripts/clock_trunk.py
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory check-trunk CHECK_TRUNK_DEF=$(HANDOFF_FROM)/$(DESIGN).def CHECKS=$(HANDOFF_CHECKS)
	cp $(HANDOFF_CHECKS)/trunk/clock_trunk.rpt $@

$(HANDOFF)/$(DESIGN).lef: $(call hash,$(HANDOFF_DB) flow/abstract.tcl $(FLOW_COMMON))
	$(call handoff_stage,abstract,abstract,$@)

$(HANDOFF_SDCS) &: $(call hash,$(HANDOFF_DB) $(MODE_SDCS) flow/constraints.tcl $(FLOW_COMMON))
	$(call handoff_stage,constraints,constraints,,MODE_SDCS="$(abspath $(MODE_SDCS))")

$(MODEL_LIBS): $(HANDOFF)/$(DESIGN)_%.lib: $(call hash,$(HANDOFF_DB) $(HANDOFF)/$(DESIGN)_func.sdc flow/timing_model.tcl $(FLOW_COMMON))
	$(call handoff_stage,timing_model,timing_model_$*,$@,MODEL_CORNER=$* MODE_SDC=$(abspath $(HANDOFF)/$(DESIGN)_func.sdc))

# the abstract and the models read back, beside the pins and timing of the layout
$(HANDOFF_LOGS)/checked: $(HANDOFF)/$(DESIGN).lef $(MODEL_LIBS) $(HANDOFF)/$(DESIGN)_func.sdc flow/handoff_check.tcl
	HANDOFF_DIR=$(abspath $(HANDOFF)) RESULTS_DIR=$(abspath $(HANDOFF_LOGS)) PIN_TABLE=$(abspath $(HANDOFF_LOGS)/pins.rpt) \
	  CONSTRAINTS_DIR=$(abspath constraints) MODEL_TOLERANCE=$(MODEL_TOLERANCE_PS) \
	  $(VIEW_CHECK_RUN) flow/handoff_check.tcl > $(HANDOFF_LOGS)/check.log 2>&1 || { tail -40 $(HANDOFF_LOGS)/check.log; exit 1; }
	tail -1 $(HANDOFF_LOGS)/check.log
	touch $@
