# Netlists of release 1.2: the patched RTL synthesized as 1.1 was, and each netlist
# compared point by point with the same netlist of 1.1
ECO_SYNTH           := $(ECO)/synth
ECO_SYNTH_NETLIST   := $(ECO_SYNTH)/$(DESIGN).v
ECO_SYNCHRONIZERS   := $(ECO_SYNTH)/synchronizers.txt
ECO_POINTS          := eco/changed_points.txt
ECO_EQUIV_FILES     := tools/eco.mk tools/eco_equiv.sh tools/eco_equiv.yaml tools/eco_points.py
ECO_EQUIV_SYNTH     := $(ECO)/equiv-synth
ECO_EQUIV_NETLIST   := $(ECO)/equiv-netlist
ECO_NETLIST_CASES   := $(CHECKS)/eco-netlist-fault
CHECK_ECO_NETLIST   ?= $(ECO)/final/$(DESIGN).v
CHECK_ECO_REFERENCE ?= $(FINAL_NET)

.PHONY: eco-synth check-eco-synth check-eco-netlist check-eco-netlist-fault

# the patched copies come from eco-source
$(ECO_RTL): $(ECO)/source.done

eco-synth: $(ECO_SYNTH_NETLIST)
$(ECO_SYNTH_NETLIST) $(ECO_SYNCHRONIZERS) &: $(call hash,$(ECO_RTL) tools/synth.tcl tools/tools.mk $(SDC) $(SDC_PARTS) $(LIBRARIES))
	rm -rf $(@D) && mkdir -p $(@D)
	RESULTS_DIR=$(abspath $(@D)) RTL_FILES="$(abspath $(ECO_RTL))" SYNTH_PARAMETERS="$(PARAMETERS)" $(SYNTH_RUN) > $(@D)/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth.log; exit 1; }

# $(1) check, $(2) netlist of 1.1, $(3) netlist of 1.2, $(4) results folder, $(5) inputs held
eco_equiv = CHECK_NAME=$(1) GOLDEN=$(2) CANDIDATE=$(3) RESULTS_DIR=$(4) HELD="$(5)" POINTS=$(ECO_POINTS) \
	  ECO_EQUIV_WALL_S=$(ECO_EQUIV_WALL_S) $(ECO_EQUIV_RUN)

# synthesized netlists, scan_en free; the log keeps the check's line
$(ECO_EQUIV_SYNTH)/equiv.log: $(call hash,$(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_POINTS) $(ECO_EQUIV_FILES) $(LIBRARIES))
	@mkdir -p $(@D)
	@$(call eco_equiv,check-eco-synth,$(SYNTH_NETLIST),$(ECO_SYNTH_NETLIST),$(ECO_EQUIV_SYNTH)/run,) > $@.new 2>&1; \
	  echo "comparison status $$?" >> $@.new; mv $@.new $@

check-eco-synth: $(ECO_EQUIV_SYNTH)/equiv.log
	$(call run_check,check-eco-synth,$(ECO_EQUIV_SYNTH)/check.log,(cat $<; exit $$(sed -n 's/^comparison status //p' $<)),show)

# Final netlists, scan_en held at 0 and then free. Neither netlist is a prerequisite,
# so that the check never starts the layout flow of 1.1 or of 1.2.
check-eco-netlist:
	$(call run_check,check-eco-netlist,$(ECO_EQUIV_NETLIST)/held.log,$(call eco_equiv,check-eco-netlist,$(CHECK_ECO_REFERENCE),$(CHECK_ECO_NETLIST),$(ECO_EQUIV_NETLIST)/held,scan_en=0),show)
	$(call run_check,check-eco-netlist,$(ECO_EQUIV_NETLIST)/free.log,$(call eco_equiv,check-eco-netlist,$(CHECK_ECO_REFERENCE),$(CHECK_ECO_NETLIST),$(ECO_EQUIV_NETLIST)/free,),show)

# the change made by hand, then 1.1's netlist itself, two unlisted changes, which
# tests/cases/eco_netlist_faults.py writes, and a missing netlist
ECO_NETLIST_CASE = $(call eco_equiv,check-eco-netlist,$(CHECK_ECO_REFERENCE),$(1),$(ECO_NETLIST_CASES)/$(2),scan_en=0)

check-eco-netlist-fault:
	@rm -rf $(ECO_NETLIST_CASES) && $(PYTHON) tests/cases/eco_netlist_faults.py $(CHECK_ECO_REFERENCE) $(ECO_NETLIST_CASES)
	$(call run_check,check-eco-netlist,$(ECO_NETLIST_CASES)/hand_made.log,$(call ECO_NETLIST_CASE,$(ECO_NETLIST_CASES)/hand_made.v,hand_made))
	$(call expect_failure,check-eco-netlist,$(ECO_NETLIST_CASES)/not_made.log,$(call ECO_NETLIST_CASE,$(CHECK_ECO_REFERENCE),not_made),listed but equal: u_regs.intake_enable)
	$(call expect_failure,check-eco-netlist,$(ECO_NETLIST_CASES)/swapped_pins.log,$(call ECO_NETLIST_CASE,$(ECO_NETLIST_CASES)/swapped_pins.v,swapped_pins),differs but not listed: )
	$(call expect_failure,check-eco-netlist,$(ECO_NETLIST_CASES)/moved_data.log,$(call ECO_NETLIST_CASE,$(ECO_NETLIST_CASES)/moved_data.v,moved_data),differs but not listed: u_regs.release_enable)
	$(call expect_failure,check-eco-netlist,$(ECO_NETLIST_CASES)/missing.log,$(call ECO_NETLIST_CASE,$(ECO_NETLIST_CASES)/missing.v,missing),could not be prepared)
