# flow deck on the windows that no sign-off DRC run checked
DRC_CHECK_GDS     ?= $(FLOW)/final/rrob.gds
DRC_CHECK_DEF     ?= $(FLOW)/final/rrob.def
DRC_CHECK_LEF     ?= $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
DRC_CHECK_DECK    ?= $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_CHECK_OUT     := $(CHECKS)/drc-windows
DRC_FAULT_OUT     := $(CHECKS)/drc-windows-fault

# column,row of each window of the outline's layout of run 90 that no sign-off DRC run
# checked, as scripts/drc_windows.py report --windows-out wrote them (record 050)
DRC_WINDOWS_tall       := runs/050-drc-windows-tall-left.txt
DRC_WINDOWS_wide       := runs/050-drc-windows-wide-left.txt
DRC_CHECK_WINDOWS_FILE ?= $(DRC_WINDOWS_$(OUTLINE))
DRC_CHECK_WINDOWS := $(shell grep -v '^\#' $(DRC_CHECK_WINDOWS_FILE) 2> /dev/null)

# a window over a macro, where M3 is free
DRC_FAULT_WINDOW  := 6,3
DRC_FAULT_CLIP    := window_6_3

# The rules that the sign-off reports as stock on the layouts of releases 1.1, 1.3 and
# 1.5 (GATE.ACTIVE.S.4, in 14 runs of record 038), taken from the violations of their DRC
# runs. A marker of any other rule fails the check.
DRC_STOCK_RULES   := GATE.ACTIVE.S.4 GATE.S.1 LIG.LISD.S.7 LIG.S.4-5 LIG.SDT.S.8 M1.S.2 M4.S.3 M4.S.4 M4.S.5 M5.S.5 M5.W.2 M8.S.7 \
                     M8.S.8 M8.W.3 V0.S.1 V1.S.4 V2.M3.AUX.2 V4.M5.AUX.2 V5.M6.AUX.2 V6.M7.AUX.2 V7.M8.AUX.2

drc_clips = $(PIN) $(KLAYOUT_PYTHON) scripts/drc_clip_check.py clip --gds $(DRC_CHECK_GDS) --def $(DRC_CHECK_DEF) \
  $(addprefix --lef ,$(DRC_CHECK_LEF)) --out $(1) $(2) > $(1)/clips.log 2>&1 \
  || { tail -5 $(1)/clips.log; echo "FAIL check-drc-windows: the clips were not written, see $(1)/clips.log"; exit 1; }
drc_deck = $(PIN) $(KLAYOUT_PYTHON) scripts/drc_clip_check.py check --deck $(DRC_CHECK_DECK) --stock "$(strip $(DRC_STOCK_RULES))" \
  --out $(1) $(2)

.PHONY: check-drc-windows check-drc-windows-fault

check-drc-windows:
	@test -n "$(strip $(DRC_CHECK_WINDOWS))" \
	  || { echo "FAIL check-drc-windows: no windows in $(or $(DRC_CHECK_WINDOWS_FILE),DRC_CHECK_WINDOWS)"; exit 1; }
	@rm -rf $(DRC_CHECK_OUT) && mkdir -p $(DRC_CHECK_OUT)
	@$(call drc_clips,$(DRC_CHECK_OUT),$(DRC_CHECK_WINDOWS))
	$(call run_check,check-drc-windows,$(DRC_CHECK_OUT)/check.log,$(call drc_deck,$(DRC_CHECK_OUT)/deck,$(DRC_CHECK_OUT)/*.gds),show)

# the clean clip first, then the same clip with two M3 bars drawn 10 nm apart
check-drc-windows-fault:
	@rm -rf $(DRC_FAULT_OUT) && mkdir -p $(DRC_FAULT_OUT)
	@$(call drc_clips,$(DRC_FAULT_OUT),$(DRC_FAULT_WINDOW))
	$(call run_check,check-drc-windows,$(DRC_FAULT_OUT)/clean.log,$(call drc_deck,$(DRC_FAULT_OUT)/clean,$(DRC_FAULT_OUT)/$(DRC_FAULT_CLIP).gds))
	@$(PIN) $(KLAYOUT_PYTHON) tests/cases/drc_spacing_fault.py $(DRC_FAULT_OUT)/$(DRC_FAULT_CLIP).gds $(DRC_FAULT_OUT)/$(DRC_FAULT_CLIP)_spacing.gds
	$(call expect_failure,check-drc-windows,$(DRC_FAULT_OUT)/spacing.log,$(call drc_deck,$(DRC_FAULT_OUT)/spacing,$(DRC_FAULT_OUT)/$(DRC_FAULT_CLIP)_spacing.gds),window_6_3_spacing M3.S.1)
