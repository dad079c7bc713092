include tools/handoff.mk

# Hand-off views for the integration, from the final database: layout, abstract, netlist,
# SPEF, a timing model for each corner and mode, and the sign-off constraints, each mode's in
# one file. The constraints are the grade's, and every view keeps its name whatever the
# grade, so that the integration reads one set of names. The tall outline's views are
# named after the design, in build/handoff. Every other outline writes into a folder of its
# own, and its files carry the outline in their names (rrob_wide.lef), so that the two sets
# cannot be mixed up. The cell and module inside every view are named after the design.
HANDOFF        ?= build/handoff$(OUTLINE_STEM)
HANDOFF_FROM   ?= $(FLOW)/final
HANDOFF_LOGS   ?= $(FLOW)/handoff
HANDOFF_CHECKS ?= build/checks$(OUTLINE_STEM)
HANDOFF_DB    := $(HANDOFF_FROM)/$(DESIGN).odb
VIEW_STEM     := $(DESIGN)$(OUTLINE_STEM)
MODEL_CORNERS := SS TT FF
MODEL_MODES   := func shift
MODE_SDCS     := $(foreach mode,$(MODEL_MODES),constraints/$(GRADE_STEM)_$(mode).sdc)
MODEL_LIBS    := $(foreach corner,$(MODEL_CORNERS),$(foreach mode,$(MODEL_MODES),$(HANDOFF)/$(VIEW_STEM)_$(corner)_$(mode).lib))
HANDOFF_SDCS  := $(foreach mode,$(MODEL_MODES),$(HANDOFF)/$(VIEW_STEM)_$(mode).sdc)
HANDOFF_FILES := $(addprefix $(HANDOFF)/$(VIEW_STEM),.gds .lef .v .spef) $(HANDOFF_SDCS) $(MODEL_LIBS) \
                 $(HANDOFF)/grade_setup.py $(HANDOFF)/clock_trunk.rpt
# largest gap between a model and the block at a compared port
MODEL_TOLERANCE_PS := 5

# The constraint check reads the merged files under the design's name, so another
# outline's files are linked under that name in a folder of the check's own.
HANDOFF_SDC_DIR := $(if $(OUTLINE_STEM),$(HANDOFF_CHECKS)/handoff_sdc/views,$(HANDOFF))

# $(1) script, $(2) log, $(3) view if one, $(4) further environment
define handoff_stage
	@mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	FLOW_STAGE=$(1) RESULTS_DIR=$(abspath $(HANDOFF_LOGS)) HANDOFF_DIR=$(abspath $(HANDOFF)) VIEW_STEM=$(VIEW_STEM) $(if $(3),VIEW=$(abspath $(3))) \
	  INPUT_DB=$(abspath $(HANDOFF_DB)) INPUT_SPEF=$(abspath $(HANDOFF_FROM)/$(DESIGN).spef) $(4) \
	  $(HANDOFF_RUN) > $(HANDOFF_LOGS)/$(2).log 2>&1 || { tail -40 $(HANDOFF_LOGS)/$(2).log; exit 1; }
endef

.PHONY: handoff
handoff: $(HANDOFF_FILES) $(HANDOFF_LOGS)/checked
	$(if $(OUTLINE_STEM),@rm -rf $(HANDOFF_SDC_DIR) && mkdir -p $(HANDOFF_SDC_DIR)$(foreach mode,$(MODEL_MODES), \
	  && ln -s $(abspath $(HANDOFF)/$(VIEW_STEM)_$(mode).sdc) $(HANDOFF_SDC_DIR)/$(DESIGN)_$(mode).sdc))
	$(MAKE) --no-print-directory check-handoff-sdc CHECK_HANDOFF_NETLIST=$(HANDOFF)/$(VIEW_STEM).v CHECK_HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR) \
	  CHECKS=$(HANDOFF_CHECKS)
	$(MAKE) --no-print-directory $(if $(OUTLINE_STEM),check-handoff-wide,check-handoff-releases)

$(HANDOFF)/$(VIEW_STEM).gds: $(HANDOFF_FROM)/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(VIEW_STEM).v: $(HANDOFF_FROM)/$(DESIGN).v
	@mkdir -p $(@D)
	cp $< $@

# the last stage writes the SPEF beside the final database
$(HANDOFF)/$(VIEW_STEM).spef: $(HANDOFF_DB)
	@mkdir -p $(@D)
	cp $(HANDOFF_FROM)/$(DESIGN).spef $@

$(HANDOFF)/grade_setup.py: scripts/grade_setup.py
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/clock_trunk.rpt: $(HANDOFF_FROM)/$(DESIGN).def scripts/clock_trunk.py
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory check-trunk CHECK_TRUNK_DEF=$(HANDOFF_FROM)/$(DESIGN).def CHECKS=$(HANDOFF_CHECKS)
	cp $(HANDOFF_CHECKS)/trunk/clock_trunk.rpt $@

$(HANDOFF)/$(VIEW_STEM).lef: $(call hash,$(HANDOFF_DB) flow/abstract.tcl $(FLOW_COMMON))
	$(call handoff_stage,abstract,abstract,$@)

$(HANDOFF_SDCS) &: $(call hash,$(HANDOFF_DB) $(MODE_SDCS) flow/constraints.tcl $(FLOW_COMMON))
	$(call handoff_stage,constraints,constraints,,MODE_SDCS="$(abspath $(MODE_SDCS))" MODEL_MODES="$(MODEL_MODES)")

# one session for each model, with the stem SS_func giving its corner and mode
$(MODEL_LIBS): $(HANDOFF)/$(VIEW_STEM)_%.lib: $(call hash,$(HANDOFF_DB) $(HANDOFF_SDCS) flow/timing_model.tcl $(FLOW_COMMON))
	$(call handoff_stage,timing_model,timing_model_$*,$@,MODEL_CORNER=$(word 1,$(subst _, ,$*)) MODEL_MODE=$(word 2,$(subst _, ,$*)) \
	  MODE_SDC=$(abspath $(HANDOFF)/$(VIEW_STEM)_$(word 2,$(subst _, ,$*)).sdc))

# the abstract and the models read back, beside the pins and timing of the layout, one
# session for each mode
$(HANDOFF_LOGS)/checked: $(HANDOFF)/$(VIEW_STEM).lef $(MODEL_LIBS) $(HANDOFF_SDCS) flow/handoff_check.tcl
	@for mode in $(MODEL_MODES); do \
	  echo "reading back the abstract and the $$mode models"; \
	  HANDOFF_DIR=$(abspath $(HANDOFF)) VIEW_STEM=$(VIEW_STEM) RESULTS_DIR=$(abspath $(HANDOFF_LOGS)) PIN_TABLE=$(abspath $(HANDOFF_LOGS)/pins.rpt) \
	    CONSTRAINTS_DIR=$(abspath constraints) MODEL_TOLERANCE=$(MODEL_TOLERANCE_PS) MODEL_CORNERS="$(MODEL_CORNERS)" MODEL_MODE=$$mode \
	    $(VIEW_CHECK_RUN) flow/handoff_check.tcl > $(HANDOFF_LOGS)/check_$$mode.log 2>&1 \
	    || { tail -40 $(HANDOFF_LOGS)/check_$$mode.log; exit 1; }; \
	  tail -1 $(HANDOFF_LOGS)/check_$$mode.log; \
	done
	touch $@

# Each outline's views are compared with release 1.6's views of the same outline
# (make OUTLINE=wide check-handoff-releases compares build/handoff_wide), whose outline,
# pins and constraints it keeps. The constraints are compared once the grade's period and
# budgets, taken from constraints/rrob_grades.tcl, are set to release 1.6's grade. The
# models, netlist and parasitics come from another run of the layout, so their
# differences are reported and not judged. Release 1.6's views are built by release-1.6
# (release.mk) only when they are missing, so that a folder given on the command line is
# taken as it stands.
RELEASE_16_HANDOFF      ?= build/release-1.6/build/handoff
RELEASE_16_WIDE_HANDOFF ?= build/release-1.6/build/handoff_wide
RELEASE_16_GRADE        := 1g
REFERENCE_VIEWS         := $(if $(OUTLINE_STEM),$(RELEASE_16_WIDE_HANDOFF),$(RELEASE_16_HANDOFF))
REFERENCE_VIEWS_BUILT   := $(if $(wildcard $(REFERENCE_VIEWS)/$(VIEW_STEM).lef),,release-1.6)
COMPARED_VIEWS          := $(addprefix $(HANDOFF)/$(VIEW_STEM),.lef .v .spef) $(HANDOFF_SDCS) $(MODEL_LIBS)
HANDOFF_RELEASE_CASES   := $(HANDOFF_CHECKS)/handoff-releases-fault

# $(1) views compared with release 1.6's, $(2) report
handoff_compare = $(PYTHON) scripts/handoff_compare.py --before $(REFERENCE_VIEWS) --after $(1) --design $(DESIGN) \
	  --before-stem $(VIEW_STEM) --after-stem $(VIEW_STEM) \
	  --grades constraints/$(DESIGN)_grades.tcl --before-grade $(RELEASE_16_GRADE) --report $(2)

.PHONY: check-handoff-releases check-handoff-releases-fault
check-handoff-releases: $(COMPARED_VIEWS) $(REFERENCE_VIEWS_BUILT)
	$(call run_check,handoff-compare,$(HANDOFF_CHECKS)/handoff-releases/compare.log,$(call handoff_compare,$(HANDOFF),$(HANDOFF_CHECKS)/handoff-releases/handoff_releases.rpt),show)

# copies of the views, each with one fault, which tests/cases/handoff_release_faults.py writes
check-handoff-releases-fault: $(COMPARED_VIEWS) $(REFERENCE_VIEWS_BUILT)
	@rm -rf $(HANDOFF_RELEASE_CASES) && $(PYTHON) tests/cases/handoff_release_faults.py $(HANDOFF) $(HANDOFF_RELEASE_CASES) $(VIEW_STEM)
	$(call run_check,handoff-compare,$(HANDOFF_RELEASE_CASES)/clean.log,$(call handoff_compare,$(HANDOFF_RELEASE_CASES)/clean,$(HANDOFF_RELEASE_CASES)/clean.rpt))
	$(call expect_failure,handoff-compare,$(HANDOFF_RELEASE_CASES)/pin_moved.log,$(call handoff_compare,$(HANDOFF_RELEASE_CASES)/pin_moved,$(HANDOFF_RELEASE_CASES)/pin_moved.rpt),pins of the abstract moved or changed shape)
	$(call expect_failure,handoff-compare,$(HANDOFF_RELEASE_CASES)/pin_layer.log,$(call handoff_compare,$(HANDOFF_RELEASE_CASES)/pin_layer,$(HANDOFF_RELEASE_CASES)/pin_layer.rpt),pins of the abstract changed layer)
	$(call expect_failure,handoff-compare,$(HANDOFF_RELEASE_CASES)/pin_order.log,$(call handoff_compare,$(HANDOFF_RELEASE_CASES)/pin_order,$(HANDOFF_RELEASE_CASES)/pin_order.rpt),pin order differs$(comma) first at place 1)
	$(call expect_failure,handoff-compare,$(HANDOFF_RELEASE_CASES)/outline.log,$(call handoff_compare,$(HANDOFF_RELEASE_CASES)/outline,$(HANDOFF_RELEASE_CASES)/outline.rpt),outline or class differs)
	$(call expect_failure,handoff-compare,$(HANDOFF_RELEASE_CASES)/constraint_added.log,$(call handoff_compare,$(HANDOFF_RELEASE_CASES)/constraint_added,$(HANDOFF_RELEASE_CASES)/constraint_added.rpt),constraints of mode func differ)
	$(call expect_failure,handoff-compare,$(HANDOFF_RELEASE_CASES)/budget_changed.log,$(call handoff_compare,$(HANDOFF_RELEASE_CASES)/budget_changed,$(HANDOFF_RELEASE_CASES)/budget_changed.rpt),constraints of mode func differ at the slow role in 2 statements$(comma) where only the later release makes set_input_delay [at_mean_arrival clk] -max 540 [get_ports -filter direction == input axi_*])

# Worst setup and hold slack at the ports of each edge in the functional mode, from the
# hand-off netlist, SPEF and merged constraints, one corner a session. Each group of ports
# is named by the edge that the abstract gives its pins. The views are taken as they
# stand, so that this target never rebuilds the layout.
PORT_SLACKS        := $(HANDOFF_CHECKS)/port_slacks
PORT_SLACK_CORNERS := SS FF
PORT_SLACK_RUNS    := $(addprefix port-slacks-,$(PORT_SLACK_CORNERS))

# $(1) corner, $(2) report, $(3) abstract if not the views' own
port_slacks = NETLIST=$(HANDOFF)/$(VIEW_STEM).v SPEF=$(HANDOFF)/$(VIEW_STEM).spef MODE_SDC=$(HANDOFF)/$(VIEW_STEM)_func.sdc \
	  ABSTRACT=$(or $(3),$(HANDOFF)/$(VIEW_STEM).lef) CORNER=$(1) DESIGN_NAME=$(DESIGN) LIB_DIR=$(abspath $(KIT)) REPORT=$(2) \
	  timeout 900 $(PIN) sta -no_init -no_splash -exit scripts/port_slacks.tcl

.PHONY: port-slacks port-slacks-fault $(PORT_SLACK_RUNS)
port-slacks: $(PORT_SLACK_RUNS)
$(PORT_SLACK_RUNS): port-slacks-%: $(LIBRARIES)
	$(call run_check,port-slacks,$(PORT_SLACKS)/$*.log,$(call port_slacks,$*,$(PORT_SLACKS)/$*.rpt),show)

# the views with one AXI pin of the abstract moved off the die's edge, and with no abstract
port-slacks-fault: $(LIBRARIES)
	@rm -rf $(PORT_SLACKS)-fault && $(PYTHON) tests/cases/port_edge_fault.py $(HANDOFF)/$(VIEW_STEM).lef $(PORT_SLACKS)-fault/inside.lef
	$(call expect_failure,port-slacks,$(PORT_SLACKS)-fault/inside.log,$(call port_slacks,SS,$(PORT_SLACKS)-fault/inside.rpt,$(PORT_SLACKS)-fault/inside.lef),the inputs axi_* lie on no single edge of the abstract)
	$(call expect_failure,port-slacks,$(PORT_SLACKS)-fault/missing.log,$(call port_slacks,SS,$(PORT_SLACKS)-fault/missing.rpt,$(PORT_SLACKS)-fault/missing.lef),no file at $(PORT_SLACKS)-fault/missing.lef)

# The wide outline's views against release 1.6's tall ones, at the end of make handoff
# OUTLINE=wide. Both layouts come from RTL of the same ports and read the same
# constraint files at the same grade, so the ports must be equal by name, direction and
# width in the abstract, the netlist and every model, and the constraints item by item.
# The outline and the pin places are the outline's own, so they are reported and not
# judged. The comparison with release 1.6's wide views is make OUTLINE=wide
# check-handoff-releases.
WIDE_COMPARED := $(addprefix $(HANDOFF)/$(VIEW_STEM),.lef .v .spef) $(HANDOFF_SDCS) $(MODEL_LIBS)
WIDE_CASES    := $(HANDOFF_CHECKS)/handoff-wide-fault
TALL_REFERENCE_BUILT := $(if $(wildcard $(RELEASE_16_HANDOFF)/$(DESIGN).lef),,release-1.6)

# $(1) views of the wide outline, $(2) report
wide_compare = $(PYTHON) scripts/handoff_compare.py --before $(RELEASE_16_HANDOFF) --after $(1) --design $(DESIGN) \
	  --after-stem $(VIEW_STEM) --other-outline --report $(2)

# With the tall outline the targets fail at once, before they build that outline's views.
define wide_outline_only
	@test -n "$(OUTLINE_STEM)" || { echo "FAIL handoff-compare: $@ compares another outline's views with the tall ones, run it with OUTLINE=wide"; exit 1; }
endef

.PHONY: check-handoff-wide check-handoff-wide-fault
check-handoff-wide: $(if $(OUTLINE_STEM),$(WIDE_COMPARED) $(TALL_REFERENCE_BUILT))
	$(wide_outline_only)
	$(call run_check,handoff-compare,$(HANDOFF_CHECKS)/handoff-wide/compare.log,$(call wide_compare,$(HANDOFF),$(HANDOFF_CHECKS)/handoff-wide/handoff_wide.rpt),show)

# copies of the wide views, each with one fault, which tests/cases/handoff_wide_faults.py writes
check-handoff-wide-fault: $(if $(OUTLINE_STEM),$(WIDE_COMPARED) $(TALL_REFERENCE_BUILT))
	$(wide_outline_only)
	@rm -rf $(WIDE_CASES) && $(PYTHON) tests/cases/handoff_wide_faults.py $(HANDOFF) $(VIEW_STEM) $(WIDE_CASES) $(DESIGN)
	$(call run_check,handoff-compare,$(WIDE_CASES)/clean.log,$(call wide_compare,$(WIDE_CASES)/clean,$(WIDE_CASES)/clean.rpt))
	$(call expect_failure,handoff-compare,$(WIDE_CASES)/port_renamed.log,$(call wide_compare,$(WIDE_CASES)/port_renamed,$(WIDE_CASES)/port_renamed.rpt),the abstract lacks 1 port$(comma) such as reg_ack)
	$(call expect_failure,handoff-compare,$(WIDE_CASES)/bus_narrowed.log,$(call wide_compare,$(WIDE_CASES)/bus_narrowed,$(WIDE_CASES)/bus_narrowed.rpt),the netlist has 1 port of another width$(comma) such as ret_slot (9 to 8))
	$(call expect_failure,handoff-compare,$(WIDE_CASES)/direction_changed.log,$(call wide_compare,$(WIDE_CASES)/direction_changed,$(WIDE_CASES)/direction_changed.rpt),the timing model SS func has 1 port of another direction$(comma) such as reg_ack (output to input))
	$(call expect_failure,handoff-compare,$(WIDE_CASES)/constraint_added.log,$(call wide_compare,$(WIDE_CASES)/constraint_added,$(WIDE_CASES)/constraint_added.rpt),constraints of mode func differ at the slow role in 1 statement$(comma) where only the later release makes set_max_transition 70 [current_design])
	$(call expect_failure,handoff-compare,$(WIDE_CASES)/budget_changed.log,$(call wide_compare,$(WIDE_CASES)/budget_changed,$(WIDE_CASES)/budget_changed.rpt),constraints of mode func differ at the slow role in 2 statements$(comma) where only the later release makes set_input_delay [at_mean_arrival clk] -max 540 [get_ports -filter direction == input axi_*])
	$(call expect_failure,handoff-compare,$(WIDE_CASES)/model_missing.log,$(call wide_compare,$(WIDE_CASES)/model_missing,$(WIDE_CASES)/model_missing.rpt),no timing model at TT in mode shift)
	$(call expect_failure,handoff-compare,$(WIDE_CASES)/cut_short.log,$(call wide_compare,$(WIDE_CASES)/cut_short,$(WIDE_CASES)/cut_short.rpt),cannot read the views: $(WIDE_CASES)/cut_short/$(VIEW_STEM).lef has no MACRO)
