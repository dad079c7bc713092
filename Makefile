include tools/tools.mk

DESIGN       := rrob
# Outline of the layout: tall, the first SoC's, or wide, the second SoC's from release
# 1.6 on. Each has a build folder of its own.
OUTLINE      ?= tall
OUTLINE_STEM := $(if $(filter tall,$(OUTLINE)),,_$(OUTLINE))
FLOW         := build/flow$(OUTLINE_STEM)
KIT          := build/kit
SIGNOFF_OUT  := build/signoff$(OUTLINE_STEM)
# Speed grade of the layout: 1g, from release 1.5 on, or 900m. A tall layout of the
# 1 GHz grade is signed off at 900 MHz too; the wide outline has the 1 GHz grade alone.
GRADE        ?= 1g
GRADE_STEM   := $(if $(filter 900m,$(GRADE)),$(DESIGN),$(DESIGN)_$(GRADE))
CONFIG       := signoff/$(if $(OUTLINE_STEM),$(DESIGN)$(OUTLINE_STEM),$(GRADE_STEM)).toml
CONFIG_900M  := $(if $(OUTLINE_STEM),$(CONFIG),signoff/$(DESIGN).toml)
SDC          ?= constraints/$(GRADE_STEM)_flow.sdc
PARAMETERS   ?=
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL          := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
HASH         := $(FLOW)/.hash

export DESIGN_NAME := $(DESIGN)
export PLATFORM_DIR
export LIB_DIR     := $(abspath $(KIT))
export SDC_FILE    := $(abspath $(SDC))
export NUM_CORES   := $(THREADS)
export OUTLINE

SYNTH_NETLIST := $(FLOW)/synth/$(DESIGN).v
SYNCHRONIZERS := $(FLOW)/synth/synchronizers.txt
FLOORPLAN     := $(FLOW)/floorplan/$(DESIGN).odb
SCAN          := $(FLOW)/scan/$(DESIGN).odb
SPARES        := $(FLOW)/place/0_spares.odb
GLOBAL        := $(FLOW)/place/1_global.odb
STITCHED      := $(FLOW)/place/2_stitched.odb
PLACED        := $(FLOW)/place/$(DESIGN).odb
PLACED_DEF    := $(FLOW)/place/$(DESIGN).def
PLACED_NET    := $(FLOW)/place/$(DESIGN).v
CTS           := $(FLOW)/cts/$(DESIGN).odb
GLOBAL_ROUTE  := $(FLOW)/route/1_global.odb
ROUTED        := $(FLOW)/route/$(DESIGN).odb
ROUTED_SPEF   := $(FLOW)/route/$(DESIGN).spef
FINAL         := $(FLOW)/final/$(DESIGN).odb
FINAL_DEF     := $(FLOW)/final/$(DESIGN).def
FINAL_NET     := $(FLOW)/final/$(DESIGN).v
GDS           := $(FLOW)/final/$(DESIGN).gds
EQUIV         := $(FLOW)/equiv/passed
PICTURE       := doc/images/$(DESIGN)$(OUTLINE_STEM)_placed.png
ROUTED_PICTURE := doc/images/$(DESIGN)$(OUTLINE_STEM)_routed.png
SMALL_PICTURE  := doc/images/$(DESIGN)$(OUTLINE_STEM)_small.png
LIBRARIES     := build/flow/kit.sha256
SDC_PARTS     := $(wildcard constraints/*.tcl)
FLOW_COMMON   := flow/settings.tcl flow/outline_$(OUTLINE).tcl flow/load.tcl tools/tools.mk tools/pnr_stage.tcl $(SDC) $(SDC_PARTS) $(LIBRARIES)

.PHONY: kit synth floorplan scan place cts global_route equiv early check-floorplan check-floorplan-bad picture picture-small path-spares model ci-flow ci-flow-wide ci ci-function FORCE
.DELETE_ON_ERROR:

ci-flow: place equiv early check-floorplan check-floorplan-bad ci-flow-wide

# the wide outline through placement, its floorplan check and the early sign-off
ci-flow-wide: kit
	$(MAKE) --no-print-directory OUTLINE=wide place early check-floorplan check-floorplan-bad

# what every landing runs: the bench, its coverage and its mutants on the RTL, the flow
# through placement and the project's own checks that need no routing
ci: ci-function ci-flow check-xprop check-xprop-fault check-scan check-vt check-vt-fault check-trunk-fault check-markers-fault check-clock-slew-fault check-replay check-replay-fault \
    check-stall check-stall-fault check-handoff-sdc-fault check-spares-fault ci-bench

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# A stage is redone when the content of an input changes. Each input has a hash
# file that is rewritten only then, and the stage depends on the hash files. The kit is
# shared by the outlines, so its hashes stay in the tall build's folder, and a make of
# either outline may write a hash file while the other reads it.
KIT_HASH := build/flow/.hash

$(HASH)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(KIT_HASH)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

hash = $(patsubst %,$(HASH)/%.sha,$(1))

# $(1) script, $(2) database it writes, $(3) further environment
define router_stage
	@mkdir -p $(dir $(2))
	FLOW_STAGE=$(1) RESULTS_DIR=$(abspath $(dir $(2))) OUTPUT_DB=$(abspath $(2)) $(3) $(PNR_RUN) > $(dir $(2))$(1).log 2>&1 \
	  || { tail -40 $(dir $(2))$(1).log; exit 1; }
endef

kit: $(LIBRARIES)
$(LIBRARIES): $(KIT_HASH)/scripts/grade_setup.py.sha
	@mkdir -p $(@D)
	python3 scripts/grade_setup.py $(KIT)
	cd $(KIT) && sha256sum *.lib* > $(abspath $@)

synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST) $(SYNCHRONIZERS) &: $(call hash,$(RTL) tools/synth.tcl tools/tools.mk $(SDC) $(SDC_PARTS) $(LIBRARIES))
	rm -rf $(@D) && mkdir -p $(@D)
	RESULTS_DIR=$(abspath $(@D)) RTL_FILES="$(abspath $(RTL))" SYNTH_PARAMETERS="$(PARAMETERS)" $(SYNTH_RUN) > $(@D)/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth.log; exit 1; }

floorplan: $(FLOORPLAN)
$(FLOORPLAN): $(call hash,$(SYNTH_NETLIST) flow/floorplan.tcl flow/pdn.tcl $(FLOW_COMMON))
	$(call router_stage,floorplan,$(FLOORPLAN),SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)))

scan: $(SCAN)
$(SCAN): $(call hash,$(FLOORPLAN) $(SYNCHRONIZERS) flow/scan_swap.tcl $(FLOW_COMMON))
	$(call router_stage,scan_swap,$(SCAN),INPUT_DB=$(abspath $(FLOORPLAN)) SYNCHRONIZERS=$(abspath $(SYNCHRONIZERS)))

place: $(PLACED)
# spare cells for metal-only fixes, placed at their clusters before the logic
$(SPARES): $(call hash,$(SCAN) flow/spares.tcl $(FLOW_COMMON))
	$(call router_stage,spares,$(SPARES),INPUT_DB=$(abspath $(SCAN)))

$(GLOBAL): $(call hash,$(SPARES) flow/place.tcl $(FLOW_COMMON))
	$(call router_stage,place,$(GLOBAL),INPUT_DB=$(abspath $(SPARES)))

$(STITCHED): $(call hash,$(GLOBAL) flow/scan_stitch.tcl $(FLOW_COMMON))
	$(call router_stage,scan_stitch,$(STITCHED),INPUT_DB=$(abspath $(GLOBAL)))

$(PLACED) $(PLACED_DEF) $(PLACED_NET) &: $(call hash,$(STITCHED) flow/detail_place.tcl $(FLOW_COMMON))
	$(call router_stage,detail_place,$(PLACED),INPUT_DB=$(abspath $(STITCHED)))

cts: $(CTS)
$(CTS): $(call hash,$(PLACED) flow/cts.tcl $(FLOW_COMMON))
	$(call router_stage,cts,$(CTS),INPUT_DB=$(abspath $(PLACED)))

global_route: $(GLOBAL_ROUTE)
$(GLOBAL_ROUTE): $(call hash,$(CTS) flow/global_route.tcl $(FLOW_COMMON))
	$(call router_stage,global_route,$(GLOBAL_ROUTE),INPUT_DB=$(abspath $(CTS)))

route: $(ROUTED)
$(ROUTED) $(ROUTED_SPEF) &: $(call hash,$(GLOBAL_ROUTE) flow/detail_route.tcl $(FLOW_COMMON))
	$(call router_stage,detail_route,$(ROUTED),INPUT_DB=$(abspath $(GLOBAL_ROUTE)))

# the last repairs on the routed design, which writes the final database
eco: $(FINAL)
$(FINAL) $(FINAL_DEF) $(FINAL_NET) &: $(call hash,$(ROUTED) $(ROUTED_SPEF) flow/eco.tcl $(FLOW_COMMON))
	$(call router_stage,eco,$(FINAL),INPUT_DB=$(abspath $(ROUTED)) INPUT_SPEF=$(abspath $(ROUTED_SPEF)) \
	  INPUT_DRC=$(abspath $(FLOW)/route/route_drc.rpt))

# the kit's cells as instances; the macros have no layout and stay black boxes
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_GDS       := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
LEF_FILES      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

gds: $(GDS)
$(GDS): $(call hash,$(FINAL_DEF) scripts/gds.py)
	$(PIN) $(KLAYOUT_PYTHON) scripts/gds.py --def $(FINAL_DEF) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(LEF_FILES)) $(addprefix --cells ,$(CELL_GDS)) --black-box fakeram7_64x256 \
	  --out $@ > $(FLOW)/final/gds.log 2>&1 || { tail -20 $(FLOW)/final/gds.log; rm -f $@; exit 1; }

# Both outlines from the RTL to the GDS, each on its own cores, beside release 1.6's
# build of both outlines from its commit, then their sign-offs side by side (the tall
# layout under both grades), the project's own checks on each final netlist and layout,
# and the release checks against release 1.6. All of them run, and any failing fails the
# target.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS    ?=
SIGNOFF_OUTLINES ?= tall wide
CPUS_tall        ?= $(CPUS)
CPUS_wide        ?= $(CPUS)
CPUS_release     ?= $(CPUS)
# the outlines' sign-offs at once; 1 runs them one after another, where memory is short
SIGNOFF_JOBS     ?= 2
LAYOUTS          := $(addprefix layout-,$(SIGNOFF_OUTLINES))
OUTLINE_SIGNOFFS := $(addprefix signoff-,$(SIGNOFF_OUTLINES))

.PHONY: signoff signoff-layout layout-reference $(LAYOUTS) $(OUTLINE_SIGNOFFS)
signoff: kit
	@status=0; \
	$(MAKE) --no-print-directory -j3 $(LAYOUTS) layout-reference || status=1; \
	$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) $(OUTLINE_SIGNOFFS) || status=1; \
	$(MAKE) --no-print-directory release-checks || status=1; \
	exit $$status

$(LAYOUTS): layout-%:
	$(MAKE) --no-print-directory OUTLINE=$* CPUS=$(CPUS_$*) gds

layout-reference:
	$(MAKE) --no-print-directory CPUS=$(CPUS_release) release-$(REFERENCE)

$(OUTLINE_SIGNOFFS): signoff-%:
	$(MAKE) --no-print-directory OUTLINE=$* CPUS=$(CPUS_$*) signoff-layout

# one outline's sign-offs and checks, the drop at the worst-case data included
signoff-layout: $(GDS) $(FINAL_DEF) $(FINAL_NET) $(SYNTH_NETLIST)
	@status=0; \
	$(PIN) signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(GRADE_STEM) || status=1; \
	$(if $(filter-out $(CONFIG_900M),$(CONFIG)),$(PIN) signoff run $(CONFIG_900M) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(DESIGN) || status=1;) \
	$(MAKE) --no-print-directory -j1 checks CHECK_SCAN_NETLIST=$(FINAL_NET) CHECK_VT_DESIGN=$(FINAL_DEF) \
	  CHECK_TRUNK_DEF=$(FINAL_DEF) CHECK_SLEW_NETLIST=$(FINAL_NET) CHECK_SLEW_SPEF=$(FLOW)/final/$(DESIGN).spef || status=1; \
	$(MAKE) --no-print-directory check-netlist-rtl || status=1; \
	$(MAKE) --no-print-directory check-drop-data || status=1; \
	$(MAKE) --no-print-directory check-drop-data-fault || status=1; \
	exit $$status

# the equivalence checker on the last netlist of the flow
equiv: $(EQUIV)
$(EQUIV): $(call hash,$(PLACED_NET) $(SYNTH_NETLIST) $(RTL) tools/equiv.sh tools/equiv.yaml $(LIBRARIES) tools/tools.mk)
	rm -rf $(@D) && mkdir -p $(@D)
	RESULTS_DIR=$(abspath $(@D)) RTL_FILES="$(abspath $(RTL))" NETLIST=$(abspath $(PLACED_NET)) \
	  SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	  $(EQUIV_RUN) > $(@D)/equiv.log 2>&1 || { tail -40 $(@D)/equiv.log; exit 1; }
	touch $@

early: $(PLACED_DEF)
	signoff run $(CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --def $(PLACED_DEF) --netlist $(SYNTH_NETLIST) \
	  --synchronizers $(SYNCHRONIZERS) --chains $(FLOW)/place/scan_chains.rpt

check-floorplan: $(PLACED_DEF)
	$(CHECK_FLOORPLAN) --settings flow/settings.tcl --outline $(OUTLINE)

# the same check on a settings file with known faults, and on copies of the placed DEF
# with two pins too close and a supply pin off M9, which it must refuse
FLOORPLAN_FAULTS := $(FLOW)/place/faults
check-floorplan-bad: $(PLACED_DEF)
	! $(CHECK_FLOORPLAN) --settings tests/cases/floorplan_faults.tcl --outline $(OUTLINE)
	python3 tests/cases/floorplan_pin_faults.py $(PLACED_DEF) $(FLOORPLAN_FAULTS)
	$(CHECK_FLOORPLAN) --settings flow/settings.tcl --outline $(OUTLINE) --def $(FLOORPLAN_FAULTS)/pins_close.def \
	  | grep 'MISS 1 pairs of pins on the .* edge under 0.48 um apart' > /dev/null
	$(CHECK_FLOORPLAN) --settings flow/settings.tcl --outline $(OUTLINE) --def $(FLOORPLAN_FAULTS)/supply_layer.def \
	  | grep 'MISS supply pin VDD on M8, not M9' > /dev/null

picture: $(PLACED_DEF)
	@mkdir -p $(dir $(PICTURE))
	DEF_FILE=$(abspath $(PLACED_DEF)) IMAGE_FILE=$(abspath $(PICTURE)) $(IMAGE_RUN) flow/picture.tcl \
	  > $(FLOW)/place/picture.log 2>&1 || { tail -20 $(FLOW)/place/picture.log; exit 1; }

picture-routed: $(FINAL_DEF)
	@mkdir -p $(dir $(ROUTED_PICTURE))
	DEF_FILE=$(abspath $(FINAL_DEF)) IMAGE_FILE=$(abspath $(ROUTED_PICTURE)) HIDDEN_LAYERS="M1 M8 M9 V1 V8" $(IMAGE_RUN) flow/picture.tcl \
	  > $(FLOW)/final/picture.log 2>&1 || { tail -20 $(FLOW)/final/picture.log; exit 1; }

# the small picture at the head of the README, about 250 pixels wide
picture-small: $(FINAL_DEF)
	@mkdir -p $(dir $(SMALL_PICTURE))
	DEF_FILE=$(abspath $(FINAL_DEF)) IMAGE_FILE=$(abspath $(SMALL_PICTURE)) IMAGE_RESOLUTION=0.6 HIDDEN_LAYERS="M1 M2 M3 M4 M8 M9 V1 V2 V3 V4 V8" $(IMAGE_RUN) flow/picture.tcl \
	  > $(FLOW)/final/picture_small.log 2>&1 || { tail -20 $(FLOW)/final/picture_small.log; exit 1; }

# The worst setup paths at SS of the final database, with their length and the spare
# cells within 3 um of their pins (runs/028-spare-trace.rst)
PATH_SPARES := $(FLOW)/final/path_spares.tsv
path-spares: $(FINAL) $(LIBRARIES)
	INPUT_DB=$(abspath $(FINAL)) INPUT_SPEF=$(abspath $(FLOW)/final/$(DESIGN).spef) CORNER=SS PATHS=400 \
	  RESULTS_DIR=$(abspath $(FLOW)/final) REPORT=$(abspath $(PATH_SPARES)) timeout 900 $(REPORT_RUN) scripts/path_spares.tcl \
	  > $(FLOW)/final/path_spares.log 2>&1 || { tail -20 $(FLOW)/final/path_spares.log; exit 1; }
	head -11 $(PATH_SPARES)

model:
	$(MAKE) -C model

include checks.mk
include drc.mk
include handoff.mk
include $(wildcard bench.mk release.mk study.mk tools/eco.mk ir.mk)
