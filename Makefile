include tools/tools.mk

DESIGN       := rrob
FLOW         := build/flow
KIT          := build/kit
SIGNOFF_OUT  := build/signoff
SDC          ?= constraints/rrob_flow.sdc
PARAMETERS   ?=
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL          := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
HASH         := build/flow/.hash

export DESIGN_NAME := $(DESIGN)
export PLATFORM_DIR
export LIB_DIR     := $(abspath $(KIT))
export SDC_FILE    := $(abspath $(SDC))
export NUM_CORES   := $(THREADS)

SYNTH_NETLIST := $(FLOW)/synth/$(DESIGN).v
SYNCHRONIZERS := $(FLOW)/synth/synchronizers.txt
FLOORPLAN     := $(FLOW)/floorplan/$(DESIGN).odb
SCAN          := $(FLOW)/scan/$(DESIGN).odb
GLOBAL        := $(FLOW)/place/1_global.odb
STITCHED      := $(FLOW)/place/2_stitched.odb
SPARES        := $(FLOW)/place/3_spares.odb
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
PICTURE       := doc/images/$(DESIGN)_placed.png
ROUTED_PICTURE := doc/images/$(DESIGN)_routed.png
SMALL_PICTURE  := doc/images/$(DESIGN)_small.png
LIBRARIES     := build/flow/kit.sha256
SDC_PARTS     := $(wildcard constraints/*.tcl)
FLOW_COMMON   := flow/settings.tcl flow/load.tcl tools/tools.mk tools/pnr_stage.tcl $(SDC) $(SDC_PARTS) $(LIBRARIES)

.PHONY: kit synth floorplan scan place cts global_route equiv early check-floorplan check-floorplan-bad picture picture-small model ci-flow ci ci-function FORCE
.DELETE_ON_ERROR:

ci-flow: place equiv early check-floorplan check-floorplan-bad

# what every landing runs: the bench, its coverage and its mutants on the RTL, the flow
# through placement and the project's own checks that need no routing
ci: ci-function ci-flow check-xprop check-xprop-fault check-scan check-vt check-vt-fault check-trunk-fault check-markers-fault check-clock-slew-fault check-replay check-replay-fault \
    check-stall check-stall-fault check-handoff-sdc-fault check-spares-fault ci-eco

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# release 1.2 on the RTL: the patched bench in the sign-off, the bring-up tests on both
# releases' RTL, and the layout comparison's bad inputs on the placed layout
.PHONY: ci-eco
ci-eco: eco-source
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench --out $(SIGNOFF_OUT)/eco_bench
	$(MAKE) --no-print-directory $(ECO_CI_CHECKS) check-eco-layers-fault

# A stage is redone when the content of an input changes. Each input has a hash
# file that is rewritten only then, and the stage depends on the hash files.
$(HASH)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

hash = $(patsubst %,$(HASH)/%.sha,$(1))

# $(1) script, $(2) database it writes, $(3) further environment
define router_stage
	@mkdir -p $(dir $(2))
	FLOW_STAGE=$(1) RESULTS_DIR=$(abspath $(dir $(2))) OUTPUT_DB=$(abspath $(2)) $(3) $(PNR_RUN) > $(dir $(2))$(1).log 2>&1 \
	  || { tail -40 $(dir $(2))$(1).log; exit 1; }
endef

kit: $(LIBRARIES)
$(LIBRARIES): $(call hash,scripts/grade_setup.py)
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
$(GLOBAL): $(call hash,$(SCAN) flow/place.tcl $(FLOW_COMMON))
	$(call router_stage,place,$(GLOBAL),INPUT_DB=$(abspath $(SCAN)))

$(STITCHED): $(call hash,$(GLOBAL) flow/scan_stitch.tcl $(FLOW_COMMON))
	$(call router_stage,scan_stitch,$(STITCHED),INPUT_DB=$(abspath $(GLOBAL)))

# spare cells for metal-only fixes, placed at their clusters and legalized with the rest
$(SPARES): $(call hash,$(STITCHED) flow/spares.tcl $(FLOW_COMMON))
	$(call router_stage,spares,$(SPARES),INPUT_DB=$(abspath $(STITCHED)))

$(PLACED) $(PLACED_DEF) $(PLACED_NET) &: $(call hash,$(SPARES) flow/detail_place.tcl $(FLOW_COMMON))
	$(call router_stage,detail_place,$(PLACED),INPUT_DB=$(abspath $(SPARES)))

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

# Every result from the RTL to the GDS, then the sign-off and the project's own checks
# on the final netlist and layout of release 1.1, then the same for the metal-only change
# of release 1.2 on that layout; all run, and any failing fails the target.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: $(GDS) $(FINAL_DEF) $(FINAL_NET) $(SYNTH_NETLIST)
	@status=0; \
	$(PIN) signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(DESIGN) || status=1; \
	$(MAKE) --no-print-directory checks CHECK_SCAN_NETLIST=$(FINAL_NET) CHECK_VT_DESIGN=$(FINAL_DEF) \
	  CHECK_TRUNK_DEF=$(FINAL_DEF) CHECK_SLEW_NETLIST=$(FINAL_NET) CHECK_SLEW_SPEF=$(FLOW)/final/$(DESIGN).spef || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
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
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --def $(PLACED_DEF) --netlist $(SYNTH_NETLIST) \
	  --synchronizers $(SYNCHRONIZERS) --chains $(FLOW)/place/scan_chains.rpt

check-floorplan: $(PLACED_DEF)
	$(CHECK_FLOORPLAN) --settings flow/settings.tcl

# the same check on a settings file with known faults, which it must refuse
check-floorplan-bad: $(PLACED_DEF)
	! $(CHECK_FLOORPLAN) --settings tests/cases/floorplan_faults.tcl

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

# Hand-off views for the integration, from the final database: layout, abstract, netlist,
# SPEF, a timing model at each corner and the sign-off constraints, each mode's in one file.
# They are those of release 1.2, whose layout is the metal-only change on 1.1's, unless
# HANDOFF_RELEASE=1.1 asks for 1.1's, which go to a folder of their own.
HANDOFF_RELEASE ?= 1.2
ifeq ($(HANDOFF_RELEASE),1.1)
HANDOFF       := build/handoff-1.1
HANDOFF_FROM  := $(FLOW)/final
HANDOFF_LOGS  := $(FLOW)/handoff
HANDOFF_CHECKS := build/checks
else
HANDOFF       := build/handoff
HANDOFF_FROM  := build/eco/final
HANDOFF_LOGS  := build/eco/handoff
HANDOFF_CHECKS := build/checks/eco
endif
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
ifneq ($(HANDOFF_RELEASE),1.1)
	$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=1.1
	$(MAKE) --no-print-directory check-handoff-releases check-handoff-releases-fault
	$(MAKE) --no-print-directory check-eco-netlist CHECK_ECO_REFERENCE=$(HANDOFF_PREVIOUS)/$(DESIGN).v CHECK_ECO_NETLIST=$(HANDOFF)/$(DESIGN).v
endif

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

model:
	$(MAKE) -C model

include checks.mk
include drc.mk
include eco/eco.mk
include $(wildcard eco/bench.mk eco/netlist.mk tools/eco.mk tools/eco_layout.mk)
