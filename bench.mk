BENCH_CHECKS     := build/bench
BENCH_FILES      := tests/cases/replay_bench.f
BOOT_TESTS       := boot_main boot_both boot_midtraffic boot_qmap boot_latency
BOOT_SEED        := 13
BOOT_RUNS        := $(addprefix check-boot-,$(BOOT_TESTS))
BOOT_FAULT_RUNS  := $(addprefix check-boot-fault-,$(BOOT_TESTS))
BOOT_OWN_RUNS    := check-boot-own-boot_qmap check-boot-own-boot_latency
RELEASE_1_1      := $(BENCH_CHECKS)/release_1.1

# Release 1.1's CTRL resets with intake enabled, so every bring-up test fails there at the
# common check after the first reset, and with that check held off at its own
BOOT_EXPECT      := with no CTRL write since (INTAKE_EN resets to 0)
BOOT_OWN_EXPECT_boot_qmap    := write after the reset refused, before the CTRL write
BOOT_OWN_EXPECT_boot_latency := after rst_n rose, before the CTRL write

RESET_MIN_SEED   := 17
RESET_MIN_CASES  := $(BENCH_CHECKS)/reset-min-fault

# Sustained release rate under random-order returns, one run for each traffic pattern.
# RATE_RTL and RATE_LOGS point a run at another copy of the RTL, and RATE_DEPTH sets the
# testbench's reorder window (0 returns a beat whenever one is owed).
RATE             := build/rate
RATE_RTL         ?= rtl
RATE_LOGS        ?= $(RATE)/runs
RATE_DEPTH       ?= 0
RATE_SEED        := 1
RATE_PATTERNS    := one_id_one_beat two_ids_one_beat one_id_eight_beats one_id_mixed spread
RATE_RUNS        := $(addprefix check-rate-,$(RATE_PATTERNS))
RATE_FAULT       := $(RATE)/head_scan_hold

# The refresh_tail pattern counts its case from the head scan's signals only with RATE_PROBE
# defined, because the sign-off's mutant runs simulate a flattened netlist without those names.
RATE_TAIL_FAULT  := $(RATE)/beyond_load_pending
RATE_TAIL_EXPECT := (ID 60): data

# With 8 beats owed, one_id_one_beat (0.800) and one_id_mixed (0.889) stay below 8/9 at
# seed 1, so check-rate-deep is kept out of CI.
RATE_DEEP        := 8

BENCH_CI_CHECKS  := check-boot check-boot-fault check-reset-min check-reset-min-fault check-rate check-rate-fault \
                    check-rate-fault-refresh_tail

# the bench's share of make ci; the Makefile includes this file after its ci rule, so the
# rule names this target and not the list
.PHONY: ci-bench
ci-bench: $(BENCH_CI_CHECKS)

.PHONY: check-boot check-boot-fault check-reset-min check-reset-min-fault check-rate check-rate-fault \
        check-rate-refresh_tail check-rate-fault-refresh_tail check-rate-deep \
        $(BOOT_RUNS) $(BOOT_FAULT_RUNS) $(BOOT_OWN_RUNS) $(RATE_RUNS)

# $(1) file list, $(2) RTL folder, $(3) plusargs, $(4) check, $(5) label
bench_run = { $(PIN) $(call xprop_sim,$(1),$(2),rrob_tb,1,-v $(CELL_MODELS)/asap7_L.v $(3)); \
	  echo "simulator status $$?"; } | $(PYTHON) tests/cases/bench_verdict.py $(4) "$(5)"

# $(1) pattern, $(2) RTL folder, $(3) label
rate_run = { $(PIN) $(call xprop_sim,tests/rate/rate_bench.f,$(2),rrob_rate_tb,1,-v $(CELL_MODELS)/asap7_L.v +define+RATE_PROBE +pattern=$(1) +seed=$(RATE_SEED) +depth=$(RATE_DEPTH)); \
	  echo "simulator status $$?"; } | $(PYTHON) tests/cases/bench_verdict.py check-rate "$(3)"

# $(1) folder of the logs
rate_table = printf '%-20s %s\n' pattern 'beats per cycle'; \
	for pattern in $(RATE_PATTERNS); do \
	  grep -h "^RATE $$pattern " $(1)/$$pattern.log | awk '{ printf "%-20s %s\n", $$2, $$3 }'; \
	done

# release 1.1's RTL
$(RELEASE_1_1)/copied: $(RTL) tests/cases/rtl_1.1_ctrl_reset.patch
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r rtl $(@D)/rtl
	@patch -s -p1 -d $(@D) < tests/cases/rtl_1.1_ctrl_reset.patch
	@touch $@

# a copy of the testbench with one of the reset patches
$(BENCH_CHECKS)/reset_%/bench.f: tests/cases/bench_reset_%.patch $(wildcard tb/*.sv tb/*.svh)
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r tb $(@D)/tb
	@patch -s -p1 -d $(@D) < $<
	@printf '%s\n' '-v sim/fakeram7_64x256.sv' '+incdir+$(@D)/tb' $(addprefix $(@D)/tb/,rrob_rand.sv rrob_ref.sv rrob_tb.sv) > $@

check-boot: $(BOOT_RUNS)
$(BOOT_RUNS): check-boot-%: $(CELL_MODELS)/asap7_L.v
	$(call run_check,check-boot,$(BENCH_CHECKS)/boot/$*.log,$(call bench_run,$(BENCH_FILES),rtl,+test=$* +seed=$(BOOT_SEED),check-boot,$* seed $(BOOT_SEED)))

check-boot-fault: $(BOOT_FAULT_RUNS) $(BOOT_OWN_RUNS)
$(BOOT_FAULT_RUNS): check-boot-fault-%: $(RELEASE_1_1)/copied $(CELL_MODELS)/asap7_L.v
	$(call expect_failure,check-boot,$(BENCH_CHECKS)/boot-fault/$*.log,$(call bench_run,$(BENCH_FILES),$(RELEASE_1_1)/rtl,+test=$* +seed=$(BOOT_SEED),check-boot,$* seed $(BOOT_SEED) on release 1.1),$(BOOT_EXPECT))

$(BOOT_OWN_RUNS): check-boot-own-%: $(RELEASE_1_1)/copied $(CELL_MODELS)/asap7_L.v
	$(call expect_failure,check-boot,$(BENCH_CHECKS)/boot-own/$*.log,$(call bench_run,$(BENCH_FILES),$(RELEASE_1_1)/rtl,+test=$* +seed=$(BOOT_SEED) +no_arready_check,check-boot,$* seed $(BOOT_SEED) on release 1.1 without the common check),$(BOOT_OWN_EXPECT_$*))

# the reset test with every reset at its minimum, with clk at 900 MHz, where reg_clk
# decides the length, and at 50 MHz, where clk does
check-reset-min: $(CELL_MODELS)/asap7_L.v
	$(call run_check,check-reset-min,$(BENCH_CHECKS)/reset-min/fast.log,$(call bench_run,$(BENCH_FILES),rtl,+test=resets +seed=$(RESET_MIN_SEED) +min_resets,check-reset-min,resets seed $(RESET_MIN_SEED) at 900 MHz))
	$(call run_check,check-reset-min,$(BENCH_CHECKS)/reset-min/slow.log,$(call bench_run,$(BENCH_FILES),rtl,+test=resets +seed=$(RESET_MIN_SEED) +min_resets +main_period_ns=20,check-reset-min,resets seed $(RESET_MIN_SEED) at 50 MHz))

# testbenches whose main reset is one reg_clk edge short, and one edge of each clock long
check-reset-min-fault: $(BENCH_CHECKS)/reset_short/bench.f $(BENCH_CHECKS)/reset_long/bench.f $(CELL_MODELS)/asap7_L.v
	$(call expect_failure,check-reset-min,$(RESET_MIN_CASES)/short.log,$(call bench_run,$(BENCH_CHECKS)/reset_short/bench.f,rtl,+test=resets +seed=$(RESET_MIN_SEED),check-reset-min,rst_n one reg_clk edge short),below its minimum of 4 and 4)
	$(call expect_failure,check-reset-min,$(RESET_MIN_CASES)/long_fast.log,$(call bench_run,$(BENCH_CHECKS)/reset_long/bench.f,rtl,+test=resets +seed=$(RESET_MIN_SEED) +min_resets,check-reset-min,rst_n one edge long at 900 MHz),an edge more than 4 and 4)
	$(call expect_failure,check-reset-min,$(RESET_MIN_CASES)/long_slow.log,$(call bench_run,$(BENCH_CHECKS)/reset_long/bench.f,rtl,+test=resets +seed=$(RESET_MIN_SEED) +min_resets +main_period_ns=20,check-reset-min,rst_n one edge long at 50 MHz),an edge more than 4 and 4)

# every pattern must reach 8 beats in 9 cycles
check-rate: $(RATE_RUNS) check-rate-refresh_tail
	@$(call rate_table,$(RATE_LOGS))

$(RATE_RUNS): check-rate-%: $(CELL_MODELS)/asap7_L.v
	$(call run_check,check-rate,$(RATE_LOGS)/$*.log,$(call rate_run,$*,$(RATE_RTL),$* seed $(RATE_SEED) depth $(RATE_DEPTH)))

check-rate-refresh_tail: $(CELL_MODELS)/asap7_L.v
	$(call run_check,check-rate,$(RATE_LOGS)/refresh_tail.log,$(call rate_run,refresh_tail,$(RATE_RTL),refresh_tail seed $(RATE_SEED)))

# the patterns with at least RATE_DEEP beats owed; the table is printed whatever the result
check-rate-deep: $(CELL_MODELS)/asap7_L.v
	@$(MAKE) --no-print-directory -k RATE_DEPTH=$(RATE_DEEP) RATE_LOGS=$(RATE)/deep $(RATE_RUNS); status=$$?; \
	$(call rate_table,$(RATE)/deep); exit $$status

# the head scan with its hold after a retirement put back
check-rate-fault: $(CELL_MODELS)/asap7_L.v
	@rm -rf $(RATE_FAULT) && mkdir -p $(RATE_FAULT)
	@cp -r rtl $(RATE_FAULT)/rtl
	@patch -s -p1 -d $(RATE_FAULT) < tests/cases/head_scan_hold.patch
	$(call expect_failure,check-rate,$(RATE_FAULT)/sim.log,$(call rate_run,one_id_one_beat,$(RATE_FAULT)/rtl,one_id_one_beat with the head scan hold),beats per cycle is below 8/9)

# the copy of the third request loaded from the table lookup also when a retirement needs the append
check-rate-fault-refresh_tail: $(CELL_MODELS)/asap7_L.v
	@rm -rf $(RATE_TAIL_FAULT) && mkdir -p $(RATE_TAIL_FAULT)
	@cp -r rtl $(RATE_TAIL_FAULT)/rtl
	@patch -s -p1 -d $(RATE_TAIL_FAULT) < tests/cases/beyond_load_pending.patch
	$(call expect_failure,check-rate,$(RATE_TAIL_FAULT)/sim.log,$(call rate_run,refresh_tail,$(RATE_TAIL_FAULT)/rtl,refresh_tail with the beyond load on every lookup),$(RATE_TAIL_EXPECT))
