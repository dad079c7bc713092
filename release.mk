include tools/release.mk

# Release 1.4 is built from its own commit in a tree of its own, and its final netlist
# and hand-off views are the reference for release 1.5.
RELEASE_14_COMMIT  := 6a4437b14a697ea2ea2ad51c1f81e2f026701ffb
RELEASE_14         := build/release-1.4
RELEASE_14_BUILD   := $(RELEASE_14)/build
RELEASE_14_NETLIST := $(RELEASE_14_BUILD)/flow/final/$(DESIGN).v
RELEASE_14_HANDOFF := $(RELEASE_14_BUILD)/handoff

# The flow repeats exactly only at the thread count that built the release.
RELEASE_14_THREADS := 8

# Variables of this make, those set on its command line included, are dropped from the
# release's environment, so that its own Makefile sets every one of them.
RELEASE_14_UNSET = MAKEFLAGS MFLAGS MAKELEVEL DESIGN_NAME PLATFORM_DIR LIB_DIR SDC_FILE NUM_CORES \
	  $(foreach setting,$(MAKEOVERRIDES),$(if $(findstring $$,$(setting)),,$(if $(findstring =,$(setting)), \
	    $(firstword $(subst :, ,$(subst =, ,$(setting)))))))

# $(1) goal, which also names the log, $(2) options
release_14_make = (cd $(RELEASE_14) && env $(addprefix -u ,$(sort $(RELEASE_14_UNSET))) \
	  $(MAKE) --no-print-directory THREADS=$(RELEASE_14_THREADS) CPUS=$(CPUS) $(2) $(1) > build/$(1).log 2>&1) \
	  || { tail -40 $(RELEASE_14_BUILD)/$(1).log; echo "FAIL release-1.4: make $(1) of commit $(RELEASE_14_COMMIT) failed, see $(RELEASE_14_BUILD)/$(1).log"; exit 1; }

# The release's make handoff ends by comparing its views with release 1.3's, which it
# would build from the project's history, and the extracted tree has none. The rest of
# that target is handed to the release's make instead, in its own variables: the views,
# their read-back and the constraint check.
RELEASE_14_VIEWS := handoff-views: ; $$(MAKE) --no-print-directory $$(HANDOFF_FILES) $$(HANDOFF_LOGS)/checked \
	  && $$(MAKE) --no-print-directory check-handoff-sdc CHECK_HANDOFF_NETLIST=$$(HANDOFF)/$$(DESIGN).v \
	  CHECK_HANDOFF_SDC_DIR=$$(HANDOFF) CHECKS=$$(HANDOFF_CHECKS)

# The tree is extracted again only for another commit, and the release's own make
# takes up whatever an earlier run left unfinished.
.PHONY: release-1.4
release-1.4:
	@git rev-parse --verify --quiet '$(RELEASE_14_COMMIT)^{commit}' > /dev/null || { \
	  echo "FAIL release-1.4: commit $(RELEASE_14_COMMIT) is not in this clone, which may be shallow (git fetch --unshallow)"; exit 1; }
	@if [ "$$(cat $(RELEASE_14_BUILD)/built.commit 2>/dev/null)" = $(RELEASE_14_COMMIT) ] \
	  && [ -s $(RELEASE_14_NETLIST) ] && [ -s $(RELEASE_14_HANDOFF)/$(DESIGN).lef ]; then \
	  echo "release 1.4 is built from $(RELEASE_14_COMMIT) in $(RELEASE_14)"; exit 0; fi; \
	if [ "$$(cat $(RELEASE_14_BUILD)/extracted.commit 2>/dev/null)" != $(RELEASE_14_COMMIT) ]; then \
	  rm -rf $(RELEASE_14) && mkdir -p $(RELEASE_14_BUILD) \
	  && git archive --format=tar $(RELEASE_14_COMMIT) | tar -x -C $(RELEASE_14) && test -f $(RELEASE_14)/Makefile \
	  || { echo "FAIL release-1.4: commit $(RELEASE_14_COMMIT) could not be extracted into $(RELEASE_14)"; exit 1; }; \
	  echo $(RELEASE_14_COMMIT) > $(RELEASE_14_BUILD)/extracted.commit; \
	fi; \
	if [ -L $(RELEASE_14_BUILD) ] || [ ! -d $(RELEASE_14_BUILD) ]; then \
	  echo "FAIL release-1.4: $(RELEASE_14_BUILD) must be a folder of its own, not a link"; exit 1; fi; \
	echo "release 1.4: make gds and the hand-off views of $(RELEASE_14_COMMIT) in $(RELEASE_14), $(RELEASE_14_THREADS) threads on cores $(CPUS)"; \
	$(call release_14_make,gds); \
	$(call release_14_make,handoff-views,--eval='$(RELEASE_14_VIEWS)'); \
	test -s $(RELEASE_14_NETLIST) || { echo "FAIL release-1.4: no final netlist at $(RELEASE_14_NETLIST)"; exit 1; }; \
	test -s $(RELEASE_14_HANDOFF)/$(DESIGN).lef || { echo "FAIL release-1.4: no abstract at $(RELEASE_14_HANDOFF)/$(DESIGN).lef"; exit 1; }; \
	echo $(RELEASE_14_COMMIT) > $(RELEASE_14_BUILD)/built.commit; \
	echo "release 1.4 built: final netlist $(RELEASE_14_NETLIST), sha256 $$(sha256sum < $(RELEASE_14_NETLIST) | cut -d' ' -f1)"

# The synthesized netlist against release 1.4's final netlist, with scan_en held at 0.
# Only the points of release_points.txt may differ, and each of them must. Neither
# netlist is a prerequisite, so that the check never starts a flow.
RELEASE_CHECKS          := $(CHECKS)/release
RELEASE_POINTS          := release_points.txt
CHECK_RELEASE_NETLIST   ?= $(SYNTH_NETLIST)
CHECK_RELEASE_REFERENCE ?= $(RELEASE_14_NETLIST)

# $(1) netlist, $(2) results folder, $(3) reference, $(4) list of points
release_equiv = CHECK_NAME=check-release-netlist GOLDEN=$(or $(3),$(CHECK_RELEASE_REFERENCE)) CANDIDATE=$(1) \
	  POINTS=$(or $(4),$(RELEASE_POINTS)) RESULTS_DIR=$(2) HELD="scan_en=0" ECO_EQUIV_WALL_S=$(RELEASE_EQUIV_WALL_S) \
	  $(RELEASE_EQUIV_RUN)

.PHONY: check-release-netlist check-release-netlist-fault release-checks

check-release-netlist:
	@test -s $(LIBRARIES) || { echo "FAIL check-release-netlist: no cell libraries, run make kit"; exit 1; }
	$(call run_check,check-release-netlist,$(RELEASE_CHECKS)/netlist.log,$(call release_equiv,$(CHECK_RELEASE_NETLIST),$(RELEASE_CHECKS)/netlist),show)

# The RTL with one of the patches of tests/cases, synthesized with the same script
RELEASE_FAULT := $(RELEASE_CHECKS)/netlist-fault

# $(1) case, $(2) patch
define release_fault_synth
	@rm -rf $(RELEASE_FAULT)/$(1) && mkdir -p $(RELEASE_FAULT)/$(1)/synth && cp -r rtl $(RELEASE_FAULT)/$(1)/rtl
	@patch -s -p1 -d $(RELEASE_FAULT)/$(1) < $(2)
	@RESULTS_DIR=$(abspath $(RELEASE_FAULT)/$(1)/synth) RTL_FILES="$(abspath $(addprefix $(RELEASE_FAULT)/$(1)/,$(RTL)))" \
	  SYNTH_PARAMETERS="$(PARAMETERS)" $(SYNTH_RUN) > $(RELEASE_FAULT)/$(1)/synth/synth.log 2>&1 \
	  || { tail -20 $(RELEASE_FAULT)/$(1)/synth/synth.log; echo "FAIL check-release-netlist: the RTL with $(2) did not synthesize"; exit 1; }
endef

# Release 1.1's reset of CTRL, which the check must refuse at intake_enable alone. Then
# copies of the synthesized netlist that tests/cases/eco_netlist_faults.py writes: a live
# register renamed, refused because it has no partner, and a spare flip-flop added with
# its inputs tied and its output open, which must pass. Then the bank clock gates held
# open, as the macros were clocked up to release 1.3: refused at the eight macro clocks,
# and passed with those eight listed. Then the list with a macro's chip enable added,
# refused because that point is equal, and last a missing netlist on each side.
RELEASE_CLOCK_POINTS := $(foreach bank,0 1 2 3 4 5 6 7,u_buffer.g_bank[$(bank)].u_sram.u_ram.clk)
RELEASE_EQUAL_POINT  := u_buffer.g_bank[0].u_sram.u_ram.ce_in

check-release-netlist-fault:
	@test -s $(LIBRARIES) || { echo "FAIL check-release-netlist: no cell libraries, run make kit"; exit 1; }
	@rm -rf $(RELEASE_FAULT) && mkdir -p $(RELEASE_FAULT)
	$(call release_fault_synth,release_1.1,tests/cases/rtl_1.1_ctrl_reset.patch)
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/release_1.1.log,$(call release_equiv,$(RELEASE_FAULT)/release_1.1/synth/$(DESIGN).v,$(RELEASE_FAULT)/release_1.1/equiv),differs but not listed: u_regs.intake_enable$$_SDFFE_PP0P_:data;)

	@$(PYTHON) tests/cases/eco_netlist_faults.py $(CHECK_RELEASE_NETLIST) $(RELEASE_FAULT)
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/renamed.log,$(call release_equiv,$(RELEASE_FAULT)/renamed.v,$(RELEASE_FAULT)/renamed),registers without a partner that a port or register reads: golden u_regs.release_enable$$_SDFFE_PP1P_$(comma) candidate u_regs.release_enable_renamed)
	$(call run_check,check-release-netlist,$(RELEASE_FAULT)/spare.log,$(call release_equiv,$(RELEASE_FAULT)/spare.v,$(RELEASE_FAULT)/spare))

	$(call release_fault_synth,clocks_open,tests/cases/bank_gate_always_on.patch)
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/clocks_open.log,$(call release_equiv,$(RELEASE_FAULT)/clocks_open/synth/$(DESIGN).v,$(RELEASE_FAULT)/clocks_open/equiv),differs but not listed: $(subst clk ,clk$(comma) ,$(RELEASE_CLOCK_POINTS));)
	@{ cat $(RELEASE_POINTS); $(foreach point,$(RELEASE_CLOCK_POINTS),echo '$(point)  # held open, listed to be passed';) } \
	  > $(RELEASE_FAULT)/clock_points.txt
	$(call run_check,check-release-netlist,$(RELEASE_FAULT)/clocks_listed.log,$(call release_equiv,$(RELEASE_FAULT)/clocks_open/synth/$(DESIGN).v,$(RELEASE_FAULT)/clocks_listed,,$(RELEASE_FAULT)/clock_points.txt))

	@{ cat $(RELEASE_POINTS); echo "$(RELEASE_EQUAL_POINT)  # equal, listed to be refused"; } > $(RELEASE_FAULT)/equal_point.txt
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/equal_point.log,$(call release_equiv,$(CHECK_RELEASE_NETLIST),$(RELEASE_FAULT)/equal_point,,$(RELEASE_FAULT)/equal_point.txt),listed but not seen to differ: $(RELEASE_EQUAL_POINT))
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/missing.log,$(call release_equiv,$(RELEASE_FAULT)/missing.v,$(RELEASE_FAULT)/missing),no candidate netlist at $(RELEASE_FAULT)/missing.v)
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/missing_reference.log,$(call release_equiv,$(CHECK_RELEASE_NETLIST),$(RELEASE_FAULT)/missing_reference,$(RELEASE_FAULT)/missing_reference.v),no golden netlist at $(RELEASE_FAULT)/missing_reference.v)

# The end of make signoff. check-handoff-releases compares build/handoff with
# $(RELEASE_14_HANDOFF). The checks run in this order and all of them run.
# The RTL files of the head against release 1.4's, file by file, and a copy of the RTL
# with the macro clock gates held open, which the check must refuse. With no RTL change,
# this and the proofs of each netlist against the RTL stand beside the netlist comparison.
RELEASE_RTL_FAULT := $(RELEASE_CHECKS)/rtl-fault
release_rtl = timeout 120 bash scripts/release_rtl.sh $(RELEASE_14_COMMIT) design.json $(1)

.PHONY: check-release-rtl check-release-rtl-fault
check-release-rtl:
	$(call run_check,check-release-rtl,$(RELEASE_CHECKS)/rtl.log,$(call release_rtl,.),show)

check-release-rtl-fault:
	@rm -rf $(RELEASE_RTL_FAULT) && mkdir -p $(RELEASE_RTL_FAULT) && cp -r rtl $(RELEASE_RTL_FAULT)/rtl
	@patch -s -p1 -d $(RELEASE_RTL_FAULT) < tests/cases/bank_gate_always_on.patch
	$(call expect_failure,check-release-rtl,$(RELEASE_RTL_FAULT)/check.log,$(call release_rtl,$(RELEASE_RTL_FAULT)),rtl/rrob_buffer.sv differs from its copy)

# The fault cases are run at the 900 MHz grade against release 1.4's own synthesized
# netlist, where the checker decides every point in minutes. At 1 GHz the data input of
# u_alloc.arready stays undecided against 1.4's final netlist, so every case would end
# there and say nothing of the fault planted in it.
release-checks: release-1.4
	@status=0; \
	for check in check-release-rtl check-release-rtl-fault check-release-netlist check-handoff-releases; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory check-release-netlist-fault GRADE=900m \
	  CHECK_RELEASE_NETLIST=$(RELEASE_14_BUILD)/flow/synth/$(DESIGN).v || status=1; \
	exit $$status
