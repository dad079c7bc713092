include tools/checks.mk

# the including makefile keeps its default goal
CHECKS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

FLOW_HOME          ?= /opt/orfs/flow
CHECKS             := build/checks$(OUTLINE_STEM)
CELL_MODELS        := $(CHECKS)/cells
KIT_VERILOG        ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_TECH_LEF       ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# four-state runs as power-on reset and seed
CHECK_XPROP_RUNS   ?= both-1 both-2 both-3 main-1 register-1
CHECK_XPROP_FILES  ?= tests/xcheck/rrob_xcheck.f
CHECK_XPROP_RTL    ?= rtl
CHECK_SCAN_NETLIST ?= $(FLOW)/place/rrob.v
CHECK_SCAN_REPORT  ?= $(FLOW)/place/scan_chains.rpt
CHECK_VT_DESIGN    ?= $(FLOW)/place/rrob.def
CHECK_TRUNK_DEF    ?= $(FLOW)/final/rrob.def
CHECK_SLVT_MAX     := 28
CHECK_TRUNK_MIN    := 90
CHECK_TRUNK_LAYERS := M5 M6 M7

.PHONY: checks check-faults check-xprop check-xprop-fault check-scan check-scan-fault \
        check-vt check-vt-fault check-trunk check-trunk-fault check-markers check-markers-fault \
        check-clock-slew check-clock-slew-fault check-stall check-stall-fault check-handoff-sdc check-handoff-sdc-fault \
        check-spares check-spares-fault

checks: check-xprop check-scan check-vt check-trunk check-markers check-clock-slew check-stall check-spares
check-faults: check-xprop-fault check-scan-fault check-vt-fault check-trunk-fault check-markers-fault check-clock-slew-fault \
              check-stall-fault check-handoff-sdc-fault check-spares-fault

# $(1) check, $(2) log, $(3) command, $(4) non-empty to show the whole log. Prints the
# command's PASS or FAIL line, or a FAIL line of its own when the command ends without
# one or with a bad status.
define run_check
	@mkdir -p $(dir $(2))
	@$(3) > $(2) 2>&1; status=$$?; \
	line=$$(grep -E '^(PASS|FAIL) $(1):' $(2) | tail -n 1); \
	if [ $$status -eq 124 ]; then line="FAIL $(1): timed out, see $(2)"; \
	elif [ -z "$$line" ]; then line="FAIL $(1): ended with status $$status and no result, see $(2)"; \
	elif [ $$status -ne 0 ] && [ "$${line%% *}" = PASS ]; then line="FAIL $(1): ended with status $$status, see $(2)"; fi; \
	$(if $(4),grep -v -E '^(PASS|FAIL) ' $(2);) \
	echo "$$line"; [ "$${line%% *}" = PASS ]
endef

# $(1) check, $(2) log, $(3) command, $(4) text that the FAIL line must hold
define expect_failure
	@mkdir -p $(dir $(2))
	@$(3) > $(2) 2>&1; status=$$?; \
	line=$$(grep -E '^FAIL $(1):' $(2) | tail -n 1); \
	echo "$${line:-no FAIL line from $(1), status $$status, see $(2)}"; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && echo "$$line" | grep -q -F -- '$(4)'; then \
	  echo "$(1)-fault: the bad input is refused"; \
	else echo "$(1)-fault: the bad input is not refused"; exit 1; fi
endef

# $(1) check, $(2) source, $(3) copy; the copy is rewritten only when the source changed
define snapshot
	@mkdir -p $(dir $(3))
	@test -s $(2) || { echo "FAIL $(1): no $(2)"; exit 1; }
	@cmp -s $(2) $(3) || cp $(2) $(3)
endef

# Cell models come from the kit's Verilog, renamed for each threshold voltage. Two
# changes keep zero-delay simulation honest: flip-flop outputs switch 10 ps after the
# clock, so that a capture never races a clock that passes more buffers, and a clock
# gate whose latch is unknown stays closed, as a latch can power up closed. An unknown
# latch would otherwise give a clock edge that loads the reset value and hides a gate
# that is not enabled during reset.
$(CELL_MODELS)/asap7_%.v: checks.mk
	@test -d $(KIT_VERILOG) || { echo "FAIL checks: no cell models in $(KIT_VERILOG)"; exit 1; }
	@mkdir -p $(@D)
	@sed -E -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	  -e 's/buf \(QN, int_fwire_IQN\);/buf #(0.01) (QN, int_fwire_IQN);/' \
	  -e "s/and \(GCLK, delayed_CLK, int_fwire_IQ\);/assign GCLK = delayed_CLK \& (int_fwire_IQ === 1'b1);/" \
	  $(KIT_VERILOG)/asap7sc7p5t_*.v $(KIT_VERILOG)/empty.v > $@.new
	@test "$$(grep -c 'buf #(0.01) (QN' $@.new)" -gt 0 && test "$$(grep -c 'assign GCLK' $@.new)" -gt 0
	@mv $@.new $@

CELL_MODEL_FILES := $(CELL_MODELS)/asap7_L.v $(CELL_MODELS)/asap7_R.v $(CELL_MODELS)/asap7_SL.v

# four-state reset check on the RTL
XPROP_RUNS := $(addprefix check-xprop-,$(CHECK_XPROP_RUNS))
.PHONY: $(XPROP_RUNS)

check-xprop: $(XPROP_RUNS)
$(XPROP_RUNS): check-xprop-%: $(CELL_MODELS)/asap7_L.v
	$(call run_check,check-xprop,$(CHECKS)/xprop/$*.log,$(call xprop_sim,$(CHECK_XPROP_FILES),$(CHECK_XPROP_RTL),rrob_xcheck_tb,$(lastword $(subst -, ,$*)),-v $(CELL_MODELS)/asap7_L.v +start=$(firstword $(subst -, ,$*))))

# the RTL with the reset term taken out of the enable of the valid-bit clock gates
check-xprop-fault: $(CELL_MODELS)/asap7_L.v
	@rm -rf $(CHECKS)/xprop-fault && mkdir -p $(CHECKS)/xprop-fault
	@cp -r rtl $(CHECKS)/xprop-fault/rtl
	@patch -s -p1 -d $(CHECKS)/xprop-fault < tests/cases/xprop_gate_reset.patch
	$(call expect_failure,check-xprop,$(CHECKS)/xprop-fault/sim.log,$(call xprop_sim,tests/xcheck/rrob_xcheck.f,$(CHECKS)/xprop-fault/rtl,rrob_xcheck_tb,1,-v $(CELL_MODELS)/asap7_L.v +start=both),samples with unknown control outputs)

# scan shift through every chain of the stitched netlist
SCAN_SOURCES = tests/scan/rrob_scan_tb.sv $(CELL_MODEL_FILES) sim/fakeram7_64x256.sv

# $(1) folder with netlist.v and chains.svh; the build is redone only when an input changed
define scan_simulation
	@key=$$(cat $(1)/netlist.v $(1)/chains.svh $(SCAN_SOURCES) | sha256sum); \
	if [ "$$key" != "$$(cat $(1)/obj/inputs.sha 2>/dev/null)" ]; then \
	  rm -rf $(1)/obj; \
	  $(call scan_build,$(1)/obj,$(1),rrob_scan_tb,$(SCAN_SOURCES) $(1)/netlist.v) > $(1)/build.log 2>&1 \
	    || { echo "FAIL check-scan: the simulation did not build, see $(1)/build.log"; exit 1; }; \
	  echo "$$key" > $(1)/obj/inputs.sha; \
	fi
endef

# $(1) folder, $(2) further options of the trace. Exit status 1 of the trace (a chain
# that differs from the report) is kept for the end, so that the simulation still runs.
define scan_trace
	@$(PYTHON) tests/scan/scan_chains.py --netlist $(1)/source.v --report $(1)/scan_chains.rpt \
	  --header $(1)/chains.svh $(2) > $(1)/trace.log 2>&1; status=$$?; echo $$status > $(1)/trace.status; \
	if [ $$status -ne 0 ]; then grep -v -E 'flip-flops, [0-9]+ inverters' $(1)/trace.log; fi; \
	if [ $$status -gt 1 ]; then echo "FAIL check-scan: the chains could not be traced, see $(1)/trace.log"; exit 1; fi
endef

check-scan: $(CELL_MODEL_FILES)
	$(call snapshot,check-scan,$(CHECK_SCAN_NETLIST),$(CHECKS)/scan/source.v)
	$(call snapshot,check-scan,$(CHECK_SCAN_REPORT),$(CHECKS)/scan/scan_chains.rpt)
	$(call scan_trace,$(CHECKS)/scan,)
	@cmp -s $(CHECKS)/scan/source.v $(CHECKS)/scan/netlist.v || cp $(CHECKS)/scan/source.v $(CHECKS)/scan/netlist.v
	$(call scan_simulation,$(CHECKS)/scan)
	$(call run_check,check-scan,$(CHECKS)/scan/sim.log,$(call scan_sim,$(CHECKS)/scan/obj,rrob_scan_tb))
	@test "$$(cat $(CHECKS)/scan/trace.status)" = 0 || { echo "FAIL check-scan: the netlist's chains differ from the report"; exit 1; }

# the same netlist with one scan input tied low, at the place that the case file names
check-scan-fault: $(CELL_MODEL_FILES)
	$(call snapshot,check-scan,$(CHECK_SCAN_NETLIST),$(CHECKS)/scan-fault/source.v)
	$(call snapshot,check-scan,$(CHECK_SCAN_REPORT),$(CHECKS)/scan-fault/scan_chains.rpt)
	$(call scan_trace,$(CHECKS)/scan-fault,$$(cat tests/cases/scan_broken_chain.flags) --write-netlist $(CHECKS)/scan-fault/netlist.v)
	@grep 'broken' $(CHECKS)/scan-fault/trace.log
	$(call scan_simulation,$(CHECKS)/scan-fault)
	$(call expect_failure,check-scan,$(CHECKS)/scan-fault/sim.log,$(call scan_sim,$(CHECKS)/scan-fault/obj,rrob_scan_tb),chains broken or of the wrong length)

# share of SLVT cells
check-vt:
	$(call run_check,check-vt,$(CHECKS)/vt/vt.log,$(PYTHON) scripts/vt_share.py $(CHECK_VT_DESIGN) --max-slvt $(CHECK_SLVT_MAX),show)

# the bad-input DEFs are written by their generator in tests/cases
BAD_DEFS := $(CHECKS)/bad-defs

$(BAD_DEFS)/%.def: tests/cases/bad_defs.py
	@$(PYTHON) tests/cases/bad_defs.py $(BAD_DEFS)

check-vt-fault: $(BAD_DEFS)/vt_slvt_heavy.def
	$(call expect_failure,check-vt,$(CHECKS)/vt-fault/vt.log,$(PYTHON) scripts/vt_share.py $(BAD_DEFS)/vt_slvt_heavy.def --max-slvt $(CHECK_SLVT_MAX),SLVT 40.0%)

# layers of the clock wire above the leaf level, from the routed DEF
TRUNK_OPTIONS = --layers $(CHECK_TRUNK_LAYERS) --min-share $(CHECK_TRUNK_MIN) --lef $(KIT_TECH_LEF)

check-trunk:
	$(call run_check,check-trunk,$(CHECKS)/trunk/clock_trunk.rpt,$(PYTHON) scripts/clock_trunk.py $(CHECK_TRUNK_DEF) --clock clk --clock reg_clk $(TRUNK_OPTIONS),show)

check-trunk-fault: $(BAD_DEFS)/clock_trunk_m2.def
	$(call expect_failure,check-trunk,$(CHECKS)/trunk-fault/clock_trunk.rpt,$(PYTHON) scripts/clock_trunk.py $(BAD_DEFS)/clock_trunk_m2.def --clock clk $(TRUNK_OPTIONS),8.6% of 58.0 um)

# The flow's count of the router's markers, on the routed layout's report, and on a missing
# and an unreadable report, which must each stop the stage rather than count as none
CHECK_MARKERS_REPORT ?= $(FLOW)/route/route_drc.rpt
MARKER_CASES         := $(CHECKS)/markers-fault

check-markers:
	$(call run_check,check-markers,$(CHECKS)/markers/markers.log,tclsh tests/cases/count_markers.tcl $(CHECK_MARKERS_REPORT) 0,show)

check-markers-fault:
	@mkdir -p $(MARKER_CASES) && rm -f $(MARKER_CASES)/missing.rpt && printf 'no marker here\n' > $(MARKER_CASES)/unread.rpt
	$(call expect_failure,check-markers,$(MARKER_CASES)/missing.log,tclsh tests/cases/count_markers.tcl $(MARKER_CASES)/missing.rpt,is missing or unreadable)
	$(call expect_failure,check-markers,$(MARKER_CASES)/unread.log,tclsh tests/cases/count_markers.tcl $(MARKER_CASES)/unread.rpt,holds text but no marker)

# Transition on every pin of the clock network at SS, from the final netlist and SPEF,
# against the clock slew limit
CHECK_SLEW_NETLIST ?= $(FLOW)/final/rrob.v
CHECK_SLEW_SPEF    ?= $(FLOW)/final/rrob.spef
CHECK_SLEW_KIT     ?= build/kit
CHECK_SLEW_LIMIT   := 50
SLEW_CASES         := $(CHECKS)/clock-slew-fault

# $(1) netlist, $(2) SPEF, $(3) constraints, $(4) top module, $(5) report
clock_slew = NETLIST=$(1) SPEF=$(2) MODE_SDC=$(3) DESIGN_NAME=$(4) REPORT=$(5) LIB_DIR=$(abspath $(CHECK_SLEW_KIT)) \
	  CLOCKS="clk reg_clk" LIMIT_PS=$(CHECK_SLEW_LIMIT) timeout 900 $(PIN) sta -no_init -no_splash -exit scripts/clock_slew.tcl

check-clock-slew: $(LIBRARIES)
	$(call run_check,check-clock-slew,$(CHECKS)/clock_slew/clock_slew.log,$(call clock_slew,$(CHECK_SLEW_NETLIST),$(CHECK_SLEW_SPEF),constraints/$(GRADE_STEM)_func.sdc,rrob,$(CHECKS)/clock_slew/clock_slew.rpt),show)

# a weak buffer on a clock net of 48 flip-flops, the same case with that net left out of
# the SPEF, no SPEF at all, and an SRAM clock wire that only the Arnoldi calculator reads
# over the limit; the case files are written by their generator
SLEW_CASE = $(call clock_slew,$(SLEW_CASES)/clock_slew_fault$(3).v,$(SLEW_CASES)/$(1),$(SLEW_CASES)/clock_slew_fault.sdc,clock_slew_fault,$(SLEW_CASES)/$(2).rpt)

check-clock-slew-fault: $(LIBRARIES)
	@rm -rf $(SLEW_CASES) && $(PYTHON) tests/cases/clock_slew_fault.py $(SLEW_CASES) $(GRADE)
	$(call expect_failure,check-clock-slew,$(SLEW_CASES)/weak.log,$(call SLEW_CASE,clock_slew_fault.spef,weak),ps at ff_47/CLK on net clk_weak)
	$(call expect_failure,check-clock-slew,$(SLEW_CASES)/bare.log,$(call SLEW_CASE,clock_slew_fault_bare.spef,bare),clock nets without parasitics in $(SLEW_CASES)/clock_slew_fault_bare.spef: clk_weak)
	$(call expect_failure,check-clock-slew,$(SLEW_CASES)/missing.log,$(call SLEW_CASE,missing.spef,missing),no SPEF at $(SLEW_CASES)/missing.spef)
	$(call expect_failure,check-clock-slew,$(SLEW_CASES)/calculator.log,$(call SLEW_CASE,clock_slew_fault_long.spef,calculator,_strong),worst under arnoldi)

# The merged hand-off SDCs against the committed constraints of the grade. Each
# mode is read at SS, TT and FF into the timer once from each side, written back and queried,
# and the two are compared item by item. With the clock tree in the netlist the clocks are
# propagated, so that the port budgets get the reference pins that they have after the tree.
CHECK_HANDOFF_NETLIST       ?= build/handoff/rrob.v
CHECK_HANDOFF_SDC_DIR       ?= build/handoff
CHECK_HANDOFF_FAULT_NETLIST ?= $(FLOW)/place/rrob.v
CHECK_HANDOFF_KIT           ?= build/kit
HANDOFF_SDC_SESSIONS        := $(CHECKS)/handoff_sdc/sessions
HANDOFF_SDC_CASES           := $(CHECKS)/handoff-sdc-fault
comma                       := ,

# $(1) netlist, $(2) folder of the merged SDCs, $(3) report, $(4) 1 where the netlist has its clock tree
sdc_compare = NETLIST=$(1) MERGED_DIR=$(2) REPORT=$(3) CLOCK_TREE=$(4) COMMITTED_DIR=constraints COMMITTED_STEM=$(GRADE_STEM) \
	  DESIGN_NAME=rrob MODES="func shift" \
	  CORNERS="SS TT FF" LIB_DIR=$(abspath $(CHECK_HANDOFF_KIT)) SESSIONS_DIR=$(HANDOFF_SDC_SESSIONS) JOBS=$(THREADS) \
	  timeout 3600 $(PIN) tclsh scripts/sdc_compare.tcl

check-handoff-sdc: $(LIBRARIES)
	$(call run_check,check-handoff-sdc,$(CHECKS)/handoff_sdc/compare.log,$(call sdc_compare,$(CHECK_HANDOFF_NETLIST),$(CHECK_HANDOFF_SDC_DIR),$(CHECKS)/handoff_sdc/handoff_sdc.rpt,1),show)

# The cases are written by their generator from the grade's committed constraints, and read
# on the placed netlist with ideal clocks, so that they run without a routed layout. The
# unchanged merge must pass. A changed value is looked for on the merged side alone, so that
# the cases hold at every grade.
HANDOFF_SDC_CASE = $(call sdc_compare,$(CHECK_HANDOFF_FAULT_NETLIST),$(HANDOFF_SDC_CASES)/$(1),$(HANDOFF_SDC_CASES)/$(1).rpt,0)

check-handoff-sdc-fault: $(LIBRARIES) $(CHECK_HANDOFF_FAULT_NETLIST)
	@rm -rf $(HANDOFF_SDC_CASES) && $(PYTHON) tests/cases/handoff_sdc_faults.py $(HANDOFF_SDC_CASES) $(GRADE_STEM)
	$(call run_check,check-handoff-sdc,$(HANDOFF_SDC_CASES)/clean.log,$(call HANDOFF_SDC_CASE,clean))
	$(call expect_failure,check-handoff-sdc,$(HANDOFF_SDC_CASES)/input_delay.log,$(call HANDOFF_SDC_CASE,input_delay),-max -add_delay [get_ports {axi_araddr[0]}]" but merged "set_input_delay 540 -clock [get_clocks {clk}] -max -add_delay [get_ports {axi_araddr[0]}]")
	$(call expect_failure,check-handoff-sdc,$(HANDOFF_SDC_CASES)/exception_dropped.log,$(call HANDOFF_SDC_CASE,exception_dropped),exceptions: only in the committed set: set_false_path -to [list [get_ports {scan_out[0]}])
	$(call expect_failure,check-handoff-sdc,$(HANDOFF_SDC_CASES)/derate_at_fast.log,$(call HANDOFF_SDC_CASE,derate_at_fast),first at shift FF$(comma) derates: only in the merged set: set_timing_derate -cell_delay -late 1.09;)
	$(call expect_failure,check-handoff-sdc,$(HANDOFF_SDC_CASES)/typical_as_fast.log,$(call HANDOFF_SDC_CASE,typical_as_fast),first at func TT$(comma) derates: only in the committed set: set_timing_derate -cell_delay -late 1.09;)
	$(call expect_failure,check-handoff-sdc,$(HANDOFF_SDC_CASES)/clock_period.log,$(call HANDOFF_SDC_CASE,clock_period),[get_ports {clk}]" but merged "create_clock -name clk -period 1100 [get_ports {clk}]")
	$(call expect_failure,check-handoff-sdc,$(HANDOFF_SDC_CASES)/case_value.log,$(call HANDOFF_SDC_CASE,case_value),committed "set_case_analysis 0 [get_ports {scan_en}]" but merged "set_case_analysis 1 [get_ports {scan_en}]")
	$(call expect_failure,check-handoff-sdc,$(HANDOFF_SDC_CASES)/multicycle_added.log,$(call HANDOFF_SDC_CASE,multicycle_added),only in the merged set: set_multicycle_path -setup -from [get_clocks {reg_clk}] -to [get_clocks {clk}] 2;)
	$(call expect_failure,check-handoff-sdc,$(HANDOFF_SDC_CASES)/cut_short.log,$(call HANDOFF_SDC_CASE,cut_short),cannot read $(HANDOFF_SDC_CASES)/cut_short/rrob_shift.sdc at)
	$(call expect_failure,check-handoff-sdc,$(HANDOFF_SDC_CASES)/missing.log,$(call HANDOFF_SDC_CASE,missing),no merged SDC at $(HANDOFF_SDC_CASES)/missing/rrob_func.sdc)

# Spare cells of the final layout: every cluster complete, inputs on their ties, outputs
# open, flip-flops on the scan chains and every cell row within reach of a cluster. The
# report lists each spare.
CHECK_SPARES_DEF       ?= $(FLOW)/final/rrob.def
CHECK_SPARES_FAULT_DEF ?= $(FLOW)/place/rrob.def
CHECK_SPARES_SITES     ?= $(FLOW)/place/spare_sites.rpt
CHECK_SPARES_REACH     := 25
SPARE_CASES            := $(CHECKS)/spares-fault

# $(1) DEF, $(2) report
# $(1) DEF, $(2) report, $(3) list of the spares that a metal-only change took, if one
spare_report = $(PYTHON) scripts/spare_report.py --def $(1) --settings flow/settings.tcl --sites $(CHECK_SPARES_SITES) \
	  --reach $(CHECK_SPARES_REACH) --report $(2) $(if $(3),--used $(3))

check-spares:
	$(call run_check,check-spares,$(CHECKS)/spares/spares.log,$(call spare_report,$(CHECK_SPARES_DEF),$(CHECKS)/spares/spares.rpt,$(CHECK_SPARES_USED)),show)

# the placed DEF as it stands, then copies of it with a spare input on a logic net, a
# spare output in use, a spare clock pin on a tie, a spare flip-flop off its chain and a
# cluster taken out, which tests/cases/spare_faults.py writes. The spare taken off its
# chain can also break the chain at the spare ahead of it, which the report may name
# first, so its own miss is looked for in the report's lines.
check-spares-fault:
	@rm -rf $(SPARE_CASES) && mkdir -p $(SPARE_CASES)
	$(call run_check,check-spares,$(SPARE_CASES)/clean.log,$(call spare_report,$(CHECK_SPARES_FAULT_DEF),$(SPARE_CASES)/clean.rpt))
	@$(PYTHON) tests/cases/spare_faults.py $(CHECK_SPARES_FAULT_DEF) $(SPARE_CASES)
	$(call expect_failure,check-spares,$(SPARE_CASES)/logic_net.log,$(call spare_report,$(SPARE_CASES)/logic_net.def,$(SPARE_CASES)/logic_net.rpt),spare_w4_nand2_0/A on net)
	$(call expect_failure,check-spares,$(SPARE_CASES)/open_output.log,$(call spare_report,$(SPARE_CASES)/open_output.def,$(SPARE_CASES)/open_output.rpt),output spare_w4_inv_0/Y is not open)
	$(call expect_failure,check-spares,$(SPARE_CASES)/tied_clock.log,$(call spare_report,$(SPARE_CASES)/tied_clock.def,$(SPARE_CASES)/tied_clock.rpt),spare_w4_sdfh_0/CLK is on net spare_w4_low_0)
	$(call expect_failure,check-spares,$(SPARE_CASES)/off_chain.log,$(call spare_report,$(SPARE_CASES)/off_chain.def,$(SPARE_CASES)/off_chain.rpt),spare_w4_sdfh_)
	@grep -q -F 'MISS scan input spare_w4_sdfh_1/SI is on net spare_w4_low_0' $(SPARE_CASES)/off_chain.log \
	  || { echo "check-spares-fault: the spare flip-flop taken off its chain is not named"; exit 1; }
	$(call expect_failure,check-spares,$(SPARE_CASES)/no_cluster.log,$(call spare_report,$(SPARE_CASES)/no_cluster.def,$(SPARE_CASES)/no_cluster.rpt),cluster w4 has no spares)

# The protocol model's refresh, lookup and bank counterexamples, which the testbench's traces
# test replays at full size, on the RTL and on copies with each fault put back. The traces'
# queues never hold four requests when a head retires, so they reach no refresh, and the
# refresh and lookup faults are run in the directed test, whose one-beat stream does. The
# testbench ends with a verdict line whatever happened, so the helper turns it into the
# check's line.
REPLAY_SEEDS  := 13 14
REPLAY_FAULTS := pipeline_refresh pipeline_lookup pipeline_bank bank_gate_write_only bank_gate_always_on
REPLAY        := $(CHECKS)/replay
REPLAY_RUNS   := $(addprefix check-replay-,$(REPLAY_SEEDS))
REPLAY_FAULT_RUNS := $(addprefix check-replay-fault-,$(REPLAY_FAULTS))

REPLAY_TEST_pipeline_refresh := directed
REPLAY_TEST_pipeline_lookup  := directed

REPLAY_EXPECT_pipeline_refresh := overtakes
REPLAY_EXPECT_pipeline_lookup  := released before it was returned
REPLAY_EXPECT_pipeline_bank    := (slot 1): data
REPLAY_EXPECT_bank_gate_write_only := bank_clock_on_access
REPLAY_EXPECT_bank_gate_always_on  := bank_clock_idle

# $(1) RTL folder, $(2) seed, $(3) test
replay_bench = { $(call xprop_sim,tests/cases/replay_bench.f,$(1),rrob_tb,1,-v $(CELL_MODELS)/asap7_L.v +test=$(or $(3),traces) +seed=$(2)); \
	  echo "simulator status $$?"; } | $(PYTHON) tests/cases/bench_verdict.py check-replay "seed $(2)"

.PHONY: check-replay check-replay-fault $(REPLAY_RUNS) $(REPLAY_FAULT_RUNS)

check-replay: $(REPLAY_RUNS)
$(REPLAY_RUNS): check-replay-%: $(CELL_MODELS)/asap7_L.v
	$(call run_check,check-replay,$(REPLAY)/clean-$*.log,$(call replay_bench,rtl,$*))

check-replay-fault: $(REPLAY_FAULT_RUNS)
$(REPLAY_FAULT_RUNS): check-replay-fault-%: $(CELL_MODELS)/asap7_L.v
	@rm -rf $(REPLAY)/$* && mkdir -p $(REPLAY)/$*
	@cp -r rtl $(REPLAY)/$*/rtl
	@patch -s -p1 -d $(REPLAY)/$* < tests/cases/$*.patch
	$(call expect_failure,check-replay,$(REPLAY)/$*/sim.log,$(call replay_bench,$(REPLAY)/$*/rtl,13,$(REPLAY_TEST_$*)),$(REPLAY_EXPECT_$*))

# Command timing after cmd_ready stalls, from the testbench's stall test, on the RTL and on
# copies with a fault in the command queue. Each fault breaks one of the three timing rules.
STALL_SEEDS  := 13 14
STALL_FAULTS := command_refill_late command_slow_after_stall command_queue_deep
STALL        := $(CHECKS)/stall
STALL_RUNS   := $(addprefix check-stall-,$(STALL_SEEDS))
STALL_FAULT_RUNS := $(addprefix check-stall-fault-,$(STALL_FAULTS))

STALL_EXPECT_command_refill_late      := command late after cmd_ready rose
STALL_EXPECT_command_slow_after_stall := with no earlier command waiting, expected 4
STALL_EXPECT_command_queue_deep       := with cmd_ready high from the AR transfer on, above 5

# $(1) RTL folder, $(2) seed
stall_bench = { $(call xprop_sim,tests/cases/replay_bench.f,$(1),rrob_tb,1,-v $(CELL_MODELS)/asap7_L.v +test=stall +seed=$(2)); \
	  echo "simulator status $$?"; } | $(PYTHON) tests/cases/bench_verdict.py check-stall "seed $(2)"

.PHONY: $(STALL_RUNS) $(STALL_FAULT_RUNS)

check-stall: $(STALL_RUNS)
$(STALL_RUNS): check-stall-%: $(CELL_MODELS)/asap7_L.v
	$(call run_check,check-stall,$(STALL)/clean-$*.log,$(call stall_bench,rtl,$*))

check-stall-fault: $(STALL_FAULT_RUNS)
$(STALL_FAULT_RUNS): check-stall-fault-%: $(CELL_MODELS)/asap7_L.v
	@rm -rf $(STALL)/$* && mkdir -p $(STALL)/$*
	@cp -r rtl $(STALL)/$*/rtl
	@patch -s -p1 -d $(STALL)/$* < tests/cases/$*.patch
	$(call expect_failure,check-stall,$(STALL)/$*/sim.log,$(call stall_bench,$(STALL)/$*/rtl,13),$(STALL_EXPECT_$*))

.DEFAULT_GOAL := $(CHECKS_DEFAULT_GOAL)
