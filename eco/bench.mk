# The bring-up tests of the release 1.2 bench, each run alone on the RTL of release 1.2,
# where it must pass, and on a copy of the RTL of release 1.1, where it must fail, because
# CTRL there resets with intake enabled.
BOOT            := build/eco_bench
BOOT_TESTS      := boot_main boot_both boot_midtraffic boot_qmap boot_latency
BOOT_SEED       := 13
BOOT_RUNS       := $(addprefix check-boot-,$(BOOT_TESTS))
BOOT_FAULT_RUNS := $(addprefix check-boot-fault-,$(BOOT_TESTS))
BOOT_EXPECT     := with no CTRL write since (INTAKE_EN resets to 0)

ECO_CI_CHECKS   := check-boot check-boot-fault

.PHONY: check-boot check-boot-fault eco-function $(BOOT_RUNS) $(BOOT_FAULT_RUNS)

$(BOOT)/bench.f: $(ECO)/source.done
	@mkdir -p $(@D)
	@printf '%s\n' '-v sim/fakeram7_64x256.sv' '+incdir+$(ECO)/tb' $(addprefix $(ECO)/tb/,rrob_rand.sv rrob_ref.sv rrob_tb.sv) > $@

$(BOOT)/rtl_1.1/copied: $(RTL)
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r rtl $(@D)/rtl
	@touch $@

# $(1) RTL folder, $(2) test
boot_bench = { $(call xprop_sim,$(BOOT)/bench.f,$(1),rrob_tb,1,-v $(CELL_MODELS)/asap7_L.v +test=$(2) +seed=$(BOOT_SEED)); \
	  echo "simulator status $$?"; } | $(PYTHON) tests/cases/bench_verdict.py check-boot "$(2) seed $(BOOT_SEED)"

check-boot: $(BOOT_RUNS)
$(BOOT_RUNS): check-boot-%: $(BOOT)/bench.f $(CELL_MODELS)/asap7_L.v
	$(call run_check,check-boot,$(BOOT)/release_1.2/$*.log,$(call boot_bench,$(ECO)/rtl,$*))

check-boot-fault: $(BOOT_FAULT_RUNS)
$(BOOT_FAULT_RUNS): check-boot-fault-%: $(BOOT)/bench.f $(BOOT)/rtl_1.1/copied $(CELL_MODELS)/asap7_L.v
	$(call expect_failure,check-boot,$(BOOT)/release_1.1/$*.log,$(call boot_bench,$(BOOT)/rtl_1.1/rtl,$*),$(BOOT_EXPECT))

eco-function: eco-source
	signoff run signoff/rrob_eco.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/eco_function
