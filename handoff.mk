# Hand-off views for the integration, from the final database: layout, abstract, netlist,
# SPEF, a timing model for each corner and mode, and the sign-off constraints, each mode's in
# one file. The constraints are the grade's, and every view keeps its name whatever the
# grade, so that the integration reads one set of names.
HANDOFF        ?= build/handoff
HANDOFF_FROM   ?= $(FLOW)/final
HANDOFF_LOGS   ?= $(FLOW)/handoff
HANDOFF_CHECKS ?= build/checks
HANDOFF_DB    := $(HANDOFF_FROM)/$(DESIGN).odb
MODEL_CORNERS := SS TT FF
MODEL_MODES   := func shift
MODE_SDCS     := $(foreach mode,$(MODEL_MODES),constraints/$(GRADE_STEM)_$(mode).sdc)
MODEL_LIBS    := $(foreach corner,$(MODEL_CORNERS),$(foreach mode,$(MODEL_MODES),$(HANDOFF)/$(DESIGN)_$(corner)_$(mode).lib))
HANDOFF_SDCS  := $(foreach mode,$(MODEL_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc)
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
	$(MAKE) --no-print-directory check-handoff-releases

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
	$(call handoff_stage,constraints,constraints,,MODE_SDCS="$(abspath $(MODE_SDCS))" MODEL_MODES="$(MODEL_MODES)")

# one session for each model, with the stem SS_func giving its corner and mode
$(MODEL_LIBS): $(HANDOFF)/$(DESIGN)_%.lib: $(call hash,$(HANDOFF_DB) $(HANDOFF_SDCS) flow/timing_model.tcl $(FLOW_COMMON))
	$(call handoff_stage,timing_model,timing_model_$*,$@,MODEL_CORNER=$(word 1,$(subst _, ,$*)) MODEL_MODE=$(word 2,$(subst _, ,$*)) \
	  MODE_SDC=$(abspath $(HANDOFF)/$(DESIGN)_$(word 2,$(subst _, ,$*)).sdc))

# the abstract and the models read back, beside the pins and timing of the layout, one
# session for each mode
$(HANDOFF_LOGS)/checked: $(HANDOFF)/$(DESIGN).lef $(MODEL_LIBS) $(HANDOFF_SDCS) flow/handoff_check.tcl
	@for mode in $(MODEL_MODES); do \
	  echo "reading back the abstract and the $$mode models"; \
	  HANDOFF_DIR=$(abspath $(HANDOFF)) RESULTS_DIR=$(abspath $(HANDOFF_LOGS)) PIN_TABLE=$(abspath $(HANDOFF_LOGS)/pins.rpt) \
	    CONSTRAINTS_DIR=$(abspath constraints) MODEL_TOLERANCE=$(MODEL_TOLERANCE_PS) MODEL_CORNERS="$(MODEL_CORNERS)" MODEL_MODE=$$mode \
	    $(VIEW_CHECK_RUN) flow/handoff_check.tcl > $(HANDOFF_LOGS)/check_$$mode.log 2>&1 \
	    || { tail -40 $(HANDOFF_LOGS)/check_$$mode.log; exit 1; }; \
	  tail -1 $(HANDOFF_LOGS)/check_$$mode.log; \
	done
	touch $@

# Release 1.5 keeps the outline, pins and constraints of release 1.4 at the 1 GHz grade.
# The constraints are compared once the grade's period and budgets, taken from
# constraints/rrob_grades.tcl, are set back to release 1.4's grade. The models, netlist
# and parasitics come from a new layout, so their differences are reported and not judged.
# Release 1.4's views are built by release-1.4 (release.mk) only when they are missing, so
# that a folder given on the command line is taken as it stands.
RELEASE_14_HANDOFF    ?= build/release-1.4/build/handoff
RELEASE_14_GRADE      := 900m
RELEASE_14_BUILT      := $(if $(wildcard $(RELEASE_14_HANDOFF)/$(DESIGN).lef),,release-1.4)
COMPARED_VIEWS        := $(addprefix $(HANDOFF)/$(DESIGN),.lef .v .spef) $(HANDOFF_SDCS) $(MODEL_LIBS)
HANDOFF_RELEASE_CASES := $(HANDOFF_CHECKS)/handoff-releases-fault

# $(1) views of release 1.5, $(2) report
handoff_compare = $(PYTHON) scripts/handoff_compare.py --before $(RELEASE_14_HANDOFF) --after $(1) --design $(DESIGN) \
	  --grades constraints/$(DESIGN)_grades.tcl --before-grade $(RELEASE_14_GRADE) --report $(2)

.PHONY: check-handoff-releases check-handoff-releases-fault
check-handoff-releases: $(COMPARED_VIEWS) $(RELEASE_14_BUILT)
	$(call run_check,handoff-compare,$(HANDOFF_CHECKS)/handoff-releases/compare.log,$(call handoff_compare,$(HANDOFF),$(HANDOFF_CHECKS)/handoff-releases/handoff_releases.rpt),show)

# copies of 1.5's views, each with one fault, which tests/cases/handoff_release_faults.py writes
check-handoff-releases-fault: $(COMPARED_VIEWS) $(RELEASE_14_BUILT)
	@rm -rf $(HANDOFF_RELEASE_CASES) && $(PYTHON) tests/cases/handoff_release_faults.py $(HANDOFF) $(HANDOFF_RELEASE_CASES) $(DESIGN)
	$(call run_check,handoff-compare,$(HANDOFF_RELEASE_CASES)/clean.log,$(call handoff_compare,$(HANDOFF_RELEASE_CASES)/clean,$(HANDOFF_RELEASE_CASES)/clean.rpt))
	$(call expect_failure,handoff-compare,$(HANDOFF_RELEASE_CASES)/pin_moved.log,$(call handoff_compare,$(HANDOFF_RELEASE_CASES)/pin_moved,$(HANDOFF_RELEASE_CASES)/pin_moved.rpt),pins of the abstract moved or changed shape)
	$(call expect_failure,handoff-compare,$(HANDOFF_RELEASE_CASES)/pin_layer.log,$(call handoff_compare,$(HANDOFF_RELEASE_CASES)/pin_layer,$(HANDOFF_RELEASE_CASES)/pin_layer.rpt),pins of the abstract changed layer)
	$(call expect_failure,handoff-compare,$(HANDOFF_RELEASE_CASES)/pin_order.log,$(call handoff_compare,$(HANDOFF_RELEASE_CASES)/pin_order,$(HANDOFF_RELEASE_CASES)/pin_order.rpt),pin order differs$(comma) first at place 1)
	$(call expect_failure,handoff-compare,$(HANDOFF_RELEASE_CASES)/outline.log,$(call handoff_compare,$(HANDOFF_RELEASE_CASES)/outline,$(HANDOFF_RELEASE_CASES)/outline.rpt),outline or class differs)
	$(call expect_failure,handoff-compare,$(HANDOFF_RELEASE_CASES)/constraint_added.log,$(call handoff_compare,$(HANDOFF_RELEASE_CASES)/constraint_added,$(HANDOFF_RELEASE_CASES)/constraint_added.rpt),constraints of mode func differ)
	$(call expect_failure,handoff-compare,$(HANDOFF_RELEASE_CASES)/budget_changed.log,$(call handoff_compare,$(HANDOFF_RELEASE_CASES)/budget_changed,$(HANDOFF_RELEASE_CASES)/budget_changed.rpt),constraints of mode func differ at the slow role in 2 statements$(comma) where only the later release makes set_input_delay [at_mean_arrival clk] -max 540 [get_ports -filter direction == input axi_*])

# Worst setup and hold slack at the ports of each edge in the functional mode, from the
# hand-off netlist, SPEF and merged constraints, one corner a session. The views are taken
# as they stand, so that this target never rebuilds the layout.
PORT_SLACKS        := $(HANDOFF_CHECKS)/port_slacks
PORT_SLACK_CORNERS := SS FF
PORT_SLACK_RUNS    := $(addprefix port-slacks-,$(PORT_SLACK_CORNERS))

# $(1) corner, $(2) report
port_slacks = NETLIST=$(HANDOFF)/$(DESIGN).v SPEF=$(HANDOFF)/$(DESIGN).spef MODE_SDC=$(HANDOFF)/$(DESIGN)_func.sdc CORNER=$(1) \
	  DESIGN_NAME=$(DESIGN) LIB_DIR=$(abspath $(KIT)) REPORT=$(2) timeout 900 $(PIN) sta -no_init -no_splash -exit scripts/port_slacks.tcl

.PHONY: port-slacks $(PORT_SLACK_RUNS)
port-slacks: $(PORT_SLACK_RUNS)
$(PORT_SLACK_RUNS): port-slacks-%: $(LIBRARIES)
	$(call run_check,port-slacks,$(PORT_SLACKS)/$*.log,$(call port_slacks,$*,$(PORT_SLACKS)/$*.rpt),show)
