# Release 1.2: the metal-only change on the layout of release 1.1. The frozen RTL and
# bench stay as they are; make copies them under build/eco and applies the patches here.
ECO          := build/eco
ECO_PATCHES  := eco/rtl.patch $(wildcard eco/bench.patch) eco/xcheck.patch
ECO_RTL      := $(addprefix $(ECO)/,$(RTL))

.PHONY: eco-source
eco-source: $(ECO)/source.done
$(ECO)/source.done: $(call hash,$(RTL) $(wildcard tb/*.sv tb/*.svh tests/xcheck/*) $(ECO_PATCHES))
	rm -rf $(ECO)/rtl $(ECO)/tb $(ECO)/tests && mkdir -p $(ECO)/tests
	cp -r rtl tb $(ECO)/
	cp -r tests/xcheck $(ECO)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO) < $$patch || exit 1; done
	sed -e 's#^tests/#$(ECO)/tests/#' tests/xcheck/rrob_xcheck.f > $(ECO)/tests/xcheck/rrob_xcheck.f
	touch $@

# the change in metal on release 1.1's final database: spares connected, the touched
# nets routed again, then the GDS
ECO_FINAL    := $(ECO)/final/$(DESIGN).odb
ECO_DEF      := $(ECO)/final/$(DESIGN).def
ECO_NET      := $(ECO)/final/$(DESIGN).v
ECO_SPEF     := $(ECO)/final/$(DESIGN).spef
ECO_GDS      := $(ECO)/final/$(DESIGN).gds

.PHONY: eco-layout eco-gds
eco-layout: $(ECO_FINAL)
$(ECO_FINAL) $(ECO_DEF) $(ECO_NET) $(ECO_SPEF) &: $(call hash,$(FINAL) $(FLOW)/final/$(DESIGN).spef flow/spare_eco.tcl tools/eco_stage.tcl tools/eco_layout.mk $(FLOW_COMMON))
	@mkdir -p $(@D)
	FLOW_STAGE=spare_eco RESULTS_DIR=$(abspath $(@D)) OUTPUT_DB=$(abspath $(ECO_FINAL)) INPUT_DB=$(abspath $(FINAL)) \
	  INPUT_SPEF=$(abspath $(FLOW)/final/$(DESIGN).spef) $(ECO_PNR_RUN) > $(@D)/spare_eco.log 2>&1 \
	  || { tail -40 $(@D)/spare_eco.log; exit 1; }

eco-gds: $(ECO_GDS)
$(ECO_GDS): $(call hash,$(ECO_DEF) scripts/gds.py)
	$(PIN) $(KLAYOUT_PYTHON) scripts/gds.py --def $(ECO_DEF) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(LEF_FILES)) $(addprefix --cells ,$(CELL_GDS)) --black-box fakeram7_64x256 \
	  --out $@ > $(ECO)/final/gds.log 2>&1 || { tail -20 $(ECO)/final/gds.log; rm -f $@; exit 1; }

# Cells, pins and special nets of the change against release 1.1, the layers that it
# changed and the DRC windows that it crosses. The held layers are those of the [frozen]
# table in signoff/rrob_eco.toml.
ECO_HELD_LAYERS := M4 M5 M6 M7 M8 M9 V3 V4 V5 V6 V7 V8
ECO_CHECKS      := build/checks/eco
ECO_LAYER_CASES := $(ECO_CHECKS)/layers-fault

eco_compare = $(PYTHON) scripts/eco_compare.py --before $(1) --after $(2) --report $(3) --held $(ECO_HELD_LAYERS)

.PHONY: check-eco-layers check-eco-layers-fault check-eco-spares-fault eco-checks signoff-eco

check-eco-layers: $(ECO_DEF) $(FINAL_DEF)
	$(call run_check,eco-compare,$(ECO_CHECKS)/layers/compare.log,$(call eco_compare,$(FINAL_DEF),$(ECO_DEF),$(ECO_CHECKS)/layers/eco_layers.rpt),show)

# the placed DEF against itself, then against copies with a cell moved, a cell resized
# and a wire on a held layer, which tests/cases/eco_layout_faults.py writes
check-eco-layers-fault: $(PLACED_DEF)
	@rm -rf $(ECO_LAYER_CASES) && $(PYTHON) tests/cases/eco_layout_faults.py $(PLACED_DEF) $(ECO_LAYER_CASES)
	$(call run_check,eco-compare,$(ECO_LAYER_CASES)/clean.log,$(call eco_compare,$(PLACED_DEF),$(PLACED_DEF),$(ECO_LAYER_CASES)/clean.rpt))
	$(call expect_failure,eco-compare,$(ECO_LAYER_CASES)/moved.log,$(call eco_compare,$(PLACED_DEF),$(ECO_LAYER_CASES)/moved.def,$(ECO_LAYER_CASES)/moved.rpt),1 cells moved)
	$(call expect_failure,eco-compare,$(ECO_LAYER_CASES)/resized.log,$(call eco_compare,$(PLACED_DEF),$(ECO_LAYER_CASES)/resized.def,$(ECO_LAYER_CASES)/resized.rpt),1 cells resized)
	$(call expect_failure,eco-compare,$(ECO_LAYER_CASES)/held_layer.log,$(call eco_compare,$(PLACED_DEF),$(ECO_LAYER_CASES)/held_layer.def,$(ECO_LAYER_CASES)/held_layer.rpt),held layer M5 changed)

# The spare check on the ECO layout with a list that leaves out a used spare, and with one
# that names a spare still tied
ECO_SPARE_CASES := $(ECO_CHECKS)/spares-fault

check-eco-spares-fault: $(ECO_DEF)
	@rm -rf $(ECO_SPARE_CASES) && mkdir -p $(ECO_SPARE_CASES)
	@head -n -1 $(ECO)/final/used_spares.txt > $(ECO_SPARE_CASES)/short.txt
	@cp $(ECO)/final/used_spares.txt $(ECO_SPARE_CASES)/long.txt && echo "spare_w0_nand2_0" >> $(ECO_SPARE_CASES)/long.txt
	$(call expect_failure,check-spares,$(ECO_SPARE_CASES)/short.log,$(call spare_report,$(ECO_DEF),$(ECO_SPARE_CASES)/short.rpt,$(ECO_SPARE_CASES)/short.txt),is not open: net)
	$(call expect_failure,check-spares,$(ECO_SPARE_CASES)/long.log,$(call spare_report,$(ECO_DEF),$(ECO_SPARE_CASES)/long.rpt,$(ECO_SPARE_CASES)/long.txt),spare_w0_nand2_0$(comma) listed as used$(comma) is still tied or open)

# The project's checks on the ECO layout and its netlists. The four-state reset check runs
# on the patched RTL with its patched bench, and the spare check takes the list that the
# stage wrote.
eco-checks: $(ECO)/source.done $(ECO_DEF) $(ECO_NET) $(ECO_SPEF) $(CELL_MODEL_FILES) $(LIBRARIES)
	@status=0; \
	$(MAKE) --no-print-directory -k check-xprop check-scan check-vt check-trunk check-markers check-clock-slew check-spares \
	  check-eco-layers check-eco-spares-fault check-eco-synth check-eco-netlist check-eco-netlist-fault CHECKS=$(ECO_CHECKS) \
	  CHECK_XPROP_FILES=$(ECO)/tests/xcheck/rrob_xcheck.f CHECK_XPROP_RTL=$(ECO)/rtl \
	  CHECK_SCAN_NETLIST=$(ECO_NET) CHECK_VT_DESIGN=$(ECO_DEF) CHECK_TRUNK_DEF=$(ECO_DEF) \
	  CHECK_MARKERS_REPORT=$(ECO)/final/eco_drc.rpt CHECK_SLEW_NETLIST=$(ECO_NET) CHECK_SLEW_SPEF=$(ECO_SPEF) \
	  CHECK_SPARES_DEF=$(ECO_DEF) CHECK_SPARES_USED=$(ECO)/final/used_spares.txt || status=1; \
	exit $$status

# the sign-off of release 1.2 and the project's checks on its layout
ECO_SYNTH := $(ECO)/synth/$(DESIGN).v

signoff-eco: $(ECO)/source.done $(ECO_GDS) $(ECO_DEF) $(ECO_NET) $(ECO_SYNTH)
	@status=0; \
	$(PIN) signoff run signoff/rrob_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/rrob_eco || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# Setup and hold at intake_enable's D pin in both modes at SS and FF, from the final
# netlist and SPEF of each release, one corner a session
ECO_PATH_PINS := u_regs.intake_enable$$_SDFFE_PP1P_/D
ECO_PATH_RUNS := $(foreach release,1.1 1.2,$(foreach mode,func shift,$(foreach corner,SS FF,eco-paths-$(release)-$(mode)-$(corner))))
eco_paths_netlist = $(if $(filter 1.1,$(1)),$(FINAL_NET),$(ECO_NET))
eco_paths_spef    = $(if $(filter 1.1,$(1)),$(FLOW)/final/$(DESIGN).spef,$(ECO_SPEF))

.PHONY: eco-paths $(ECO_PATH_RUNS)
eco-paths: $(ECO_PATH_RUNS)
	@cat $(ECO_CHECKS)/paths/*.log | grep -E '^(SS|FF) ' | sort > $(ECO_CHECKS)/paths/summary.txt
	@cat $(ECO_CHECKS)/paths/summary.txt

$(ECO_PATH_RUNS): eco-paths-%: $(LIBRARIES) $(ECO_NET) $(ECO_SPEF)
	@mkdir -p $(ECO_CHECKS)/paths
	$(eval parts := $(subst -, ,$*))
	@NETLIST=$(call eco_paths_netlist,$(word 1,$(parts))) SPEF=$(call eco_paths_spef,$(word 1,$(parts))) \
	  MODE_SDC=constraints/$(DESIGN)_$(word 2,$(parts)).sdc CORNER=$(word 3,$(parts)) DESIGN_NAME=$(DESIGN) \
	  LIB_DIR=$(abspath $(KIT)) PINS='$(ECO_PATH_PINS)' REPORT=$(ECO_CHECKS)/paths/$*.rpt \
	  timeout 900 $(PIN) sta -no_init -no_splash -exit scripts/eco_paths.tcl 2>&1 \
	  | sed -e 's/^\(SS\|FF\) /\1 $(word 1,$(parts)) $(word 2,$(parts)) /' > $(ECO_CHECKS)/paths/$*.log; \
	  grep -q '^PASS eco-paths' $(ECO_CHECKS)/paths/$*.log || { cat $(ECO_CHECKS)/paths/$*.log; exit 1; }

# Hand-off views of release 1.2 against those of 1.1: outline and pins equal, models
# within the rebuilt views' tolerance, constraints equal, the netlist changed only on the
# touched nets, and the other nets' parasitics only in capacitance
HANDOFF_PREVIOUS := build/handoff-1.1
HANDOFF_CASES    := $(ECO_CHECKS)/handoff-fault
handoff_compare  = $(PYTHON) scripts/handoff_compare.py --before $(HANDOFF_PREVIOUS) --after $(1) --design $(DESIGN) \
	  --touched $(ECO)/final/touched_nets.txt --report $(2)

.PHONY: check-handoff-releases check-handoff-releases-fault
check-handoff-releases:
	$(call run_check,handoff-compare,$(ECO_CHECKS)/handoff/compare.log,$(call handoff_compare,build/handoff,$(ECO_CHECKS)/handoff/handoff_compare.rpt),show)

# copies of 1.2's views with a pin moved, a model delay 10% longer, a constraint added, an
# untouched pin on another net and an untouched net's resistor doubled
check-handoff-releases-fault:
	@rm -rf $(HANDOFF_CASES) && $(PYTHON) tests/cases/handoff_release_faults.py build/handoff $(HANDOFF_CASES) $(DESIGN) $(ECO)/final/touched_nets.txt
	$(call expect_failure,handoff-compare,$(HANDOFF_CASES)/lef_pin.log,$(call handoff_compare,$(HANDOFF_CASES)/lef_pin,$(HANDOFF_CASES)/lef_pin.rpt),pins of the abstract differ)
	$(call expect_failure,handoff-compare,$(HANDOFF_CASES)/model.log,$(call handoff_compare,$(HANDOFF_CASES)/model,$(HANDOFF_CASES)/model.rpt),timing model at SS)
	$(call expect_failure,handoff-compare,$(HANDOFF_CASES)/sdc.log,$(call handoff_compare,$(HANDOFF_CASES)/sdc,$(HANDOFF_CASES)/sdc.rpt),constraints of mode func differ)
	$(call expect_failure,handoff-compare,$(HANDOFF_CASES)/netlist.log,$(call handoff_compare,$(HANDOFF_CASES)/netlist,$(HANDOFF_CASES)/netlist.rpt),nets of the netlist changed pins beyond the touched nets)
	$(call expect_failure,handoff-compare,$(HANDOFF_CASES)/spef.log,$(call handoff_compare,$(HANDOFF_CASES)/spef,$(HANDOFF_CASES)/spef.rpt),untouched nets of the SPEF changed pins or resistors)

# the wires of the change, the touched nets highlighted over the cells with every other
# wire hidden
ECO_PICTURE := doc/images/$(DESIGN)_eco.png

.PHONY: picture-eco
picture-eco: $(ECO_DEF)
	@mkdir -p $(dir $(ECO_PICTURE))
	DEF_FILE=$(abspath $(ECO_DEF)) IMAGE_FILE=$(abspath $(ECO_PICTURE)) IMAGE_RESOLUTION=0.02 IMAGE_AREA="37 207 66 227" \
	  HIGHLIGHT_NETS="$$(grep -v '^#' $(ECO)/final/touched_nets.txt | tr '\n' ' ')" \
	  HIDDEN_LAYERS="M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8" $(IMAGE_RUN) flow/picture.tcl \
	  > $(ECO)/final/picture.log 2>&1 || { tail -20 $(ECO)/final/picture.log; exit 1; }
