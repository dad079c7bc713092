include tools/release.mk

# Each release is built from its own commit in a tree of its own. Release 1.5's final
# netlist and hand-off views are the reference of the release checks, and release 1.4
# stays buildable for the release notes.
RELEASE_14_COMMIT  := 6a4437b14a697ea2ea2ad51c1f81e2f026701ffb
RELEASE_14         := build/release-1.4
RELEASE_14_BUILD   := $(RELEASE_14)/build
RELEASE_14_NETLIST := $(RELEASE_14_BUILD)/flow/final/$(DESIGN).v
RELEASE_14_HANDOFF := $(RELEASE_14_BUILD)/handoff

RELEASE_15_COMMIT  := 5534bbe1f5e420728f1cc9030f06f614add8cac9
RELEASE_15         := build/release-1.5
RELEASE_15_BUILD   := $(RELEASE_15)/build
RELEASE_15_NETLIST := $(RELEASE_15_BUILD)/flow/final/$(DESIGN).v
RELEASE_15_HANDOFF := $(RELEASE_15_BUILD)/handoff

# The flow repeats exactly only at the thread count that built the release.
RELEASE_14_THREADS := 8
RELEASE_15_THREADS := 8

# reference of every release check
REFERENCE          := 1.5
REFERENCE_COMMIT   := $(RELEASE_15_COMMIT)
REFERENCE_NETLIST  := $(RELEASE_15_NETLIST)

# Variables of this make, those set on its command line included, are dropped from the
# release's environment, so that its own Makefile sets every one of them.
RELEASE_UNSET = MAKEFLAGS MFLAGS MAKELEVEL DESIGN_NAME PLATFORM_DIR LIB_DIR SDC_FILE NUM_CORES \
	  $(foreach setting,$(MAKEOVERRIDES),$(if $(findstring $$,$(setting)),,$(if $(findstring =,$(setting)), \
	    $(firstword $(subst :, ,$(subst =, ,$(setting)))))))

# The recipe below serves every release, named by the stem of its target (1.4).
release_var = $(RELEASE_$(subst .,,$*)$(if $(1),_$(1)))

# $(1) goal, which also names the log, $(2) options
release_make = (cd $(call release_var,) && env $(addprefix -u ,$(sort $(RELEASE_UNSET))) \
	  $(MAKE) --no-print-directory THREADS=$(call release_var,THREADS) CPUS=$(CPUS) $(2) $(1) > build/$(1).log 2>&1) \
	  || { tail -40 $(call release_var,BUILD)/$(1).log; \
	  echo "FAIL release-$*: make $(1) of commit $(call release_var,COMMIT) failed, see $(call release_var,BUILD)/$(1).log"; exit 1; }

# A release's make handoff ends by comparing its views with the release before it, which
# it would build from the project's history, and the extracted tree has none. The rest of
# that target is handed to the release's make instead, in its own variables: the views,
# their read-back and the constraint check.
RELEASE_VIEWS := handoff-views: ; $$(MAKE) --no-print-directory $$(HANDOFF_FILES) $$(HANDOFF_LOGS)/checked \
	  && $$(MAKE) --no-print-directory check-handoff-sdc CHECK_HANDOFF_NETLIST=$$(HANDOFF)/$$(DESIGN).v \
	  CHECK_HANDOFF_SDC_DIR=$$(HANDOFF) CHECKS=$$(HANDOFF_CHECKS)

# The tree is extracted again only for another commit, and the release's own make
# takes up whatever an earlier run left unfinished. Each release builds the layout of
# its own default grade with make gds.
.PHONY: release-1.4 release-1.5
release-1.4 release-1.5: release-%:
	@git rev-parse --verify --quiet '$(call release_var,COMMIT)^{commit}' > /dev/null || { \
	  echo "FAIL release-$*: commit $(call release_var,COMMIT) is not in this clone, which may be shallow (git fetch --unshallow)"; exit 1; }
	@if [ "$$(cat $(call release_var,BUILD)/built.commit 2>/dev/null)" = $(call release_var,COMMIT) ] \
	  && [ -s $(call release_var,NETLIST) ] && [ -s $(call release_var,HANDOFF)/$(DESIGN).lef ]; then \
	  echo "release $* is built from $(call release_var,COMMIT) in $(call release_var,)"; exit 0; fi; \
	if [ "$$(cat $(call release_var,BUILD)/extracted.commit 2>/dev/null)" != $(call release_var,COMMIT) ]; then \
	  rm -rf $(call release_var,) && mkdir -p $(call release_var,BUILD) \
	  && git archive --format=tar $(call release_var,COMMIT) | tar -x -C $(call release_var,) && test -f $(call release_var,)/Makefile \
	  || { echo "FAIL release-$*: commit $(call release_var,COMMIT) could not be extracted into $(call release_var,)"; exit 1; }; \
	  echo $(call release_var,COMMIT) > $(call release_var,BUILD)/extracted.commit; \
	fi; \
	if [ -L $(call release_var,BUILD) ] || [ ! -d $(call release_var,BUILD) ]; then \
	  echo "FAIL release-$*: $(call release_var,BUILD) must be a folder of its own, not a link"; exit 1; fi; \
	echo "release $*: make gds and the hand-off views of $(call release_var,COMMIT) in $(call release_var,), $(call release_var,THREADS) threads on cores $(CPUS)"; \
	$(call release_make,gds); \
	$(call release_make,handoff-views,--eval='$(RELEASE_VIEWS)'); \
	test -s $(call release_var,NETLIST) || { echo "FAIL release-$*: no final netlist at $(call release_var,NETLIST)"; exit 1; }; \
	test -s $(call release_var,HANDOFF)/$(DESIGN).lef || { echo "FAIL release-$*: no abstract at $(call release_var,HANDOFF)/$(DESIGN).lef"; exit 1; }; \
	echo $(call release_var,COMMIT) > $(call release_var,BUILD)/built.commit; \
	echo "release $* built: final netlist $(call release_var,NETLIST), sha256 $$(sha256sum < $(call release_var,NETLIST) | cut -d' ' -f1)"

# The synthesized netlist against release 1.5, with scan_en held at 0 and the scan
# inputs tied low. Where the RTL files equal release 1.5's, each netlist is proved
# against that RTL in full: the synthesized netlist, and release 1.5's final netlist with
# its chains, spares and fill. Where the RTL differs, the synthesized netlist is compared
# with the final netlist directly, and only the points of release_points.txt may differ,
# each of which must. Neither netlist is a prerequisite, so that the check never starts
# a flow.
RELEASE_CHECKS          := $(CHECKS)/release
RELEASE_POINTS          := release_points.txt
CHECK_RELEASE_NETLIST   ?= $(SYNTH_NETLIST)
CHECK_RELEASE_REFERENCE ?= $(REFERENCE_NETLIST)
CHECK_RELEASE_RTL_ROOT  ?= .
CHECK_RELEASE_DIR       ?= $(RELEASE_CHECKS)/netlist

# the checker's hints, the stages of the synthesis in the netlist's flow folder
synthesis_stages = $(dir $(1))../synth/stages
CHECK_RELEASE_STAGES           ?= $(call synthesis_stages,$(CHECK_RELEASE_NETLIST))
CHECK_RELEASE_REFERENCE_STAGES ?= $(call synthesis_stages,$(CHECK_RELEASE_REFERENCE))

# $(1) netlist, $(2) results folder, $(3) reference, $(4) list of points
release_equiv = CHECK_NAME=check-release-netlist GOLDEN=$(or $(3),$(CHECK_RELEASE_REFERENCE)) CANDIDATE=$(1) \
	  POINTS=$(or $(4),$(RELEASE_POINTS)) RESULTS_DIR=$(2) HELD="scan_en=0" ECO_EQUIV_WALL_S=$(RELEASE_EQUIV_WALL_S) \
	  $(RELEASE_EQUIV_RUN)

# $(1) netlist, $(2) synthesis stages, $(3) results folder, $(4) RTL folder
netlist_rtl = CHECK_NAME=check-netlist-rtl NETLIST=$(1) STAGES=$(2) RESULTS_DIR=$(3) \
	  RTL_FILES="$(abspath $(addprefix $(or $(4),.)/,$(RTL)))" NETLIST_RTL_WALL_S=$(NETLIST_RTL_WALL_S) $(NETLIST_RTL_RUN)

# One netlist against the RTL, as in each leg of the comparison, by default the final
# netlist of the outline (make OUTLINE=wide check-netlist-rtl checks that of
# build/flow_wide), or any other with CHECK_NETLIST_RTL=path/to/final/rrob.v.
CHECK_NETLIST_RTL        ?= $(FINAL_NET)
CHECK_NETLIST_RTL_STAGES ?= $(call synthesis_stages,$(CHECK_NETLIST_RTL))
CHECK_NETLIST_RTL_ROOT   ?= .
CHECK_NETLIST_RTL_DIR    ?= $(RELEASE_CHECKS)/netlist-rtl$(OUTLINE_STEM)

.PHONY: check-netlist-rtl check-release-netlist check-release-netlist-direct check-release-netlist-fault release-checks

check-netlist-rtl:
	@test -s $(LIBRARIES) || { echo "FAIL check-netlist-rtl: no cell libraries, run make kit"; exit 1; }
	$(call run_check,check-netlist-rtl,$(CHECK_NETLIST_RTL_DIR).log,$(call netlist_rtl,$(CHECK_NETLIST_RTL),$(CHECK_NETLIST_RTL_STAGES),$(CHECK_NETLIST_RTL_DIR),$(CHECK_NETLIST_RTL_ROOT)),show)

# A leg that ends without its PASS line fails the check, whatever its status.
check-release-netlist:
	@test -s $(LIBRARIES) || { echo "FAIL check-release-netlist: no cell libraries, run make kit"; exit 1; }
	@rm -rf $(CHECK_RELEASE_DIR) && mkdir -p $(CHECK_RELEASE_DIR)
	@$(call release_rtl,$(CHECK_RELEASE_RTL_ROOT)) > $(CHECK_RELEASE_DIR)/rtl.log 2>&1; status=$$?; \
	rtl=$$(sed -n 's/^\(PASS\|FAIL\) check-release-rtl: //p' $(CHECK_RELEASE_DIR)/rtl.log | tail -n 1); \
	if [ $$status -eq 1 ]; then \
	  echo "the RTL differs from release $(REFERENCE)'s ($$rtl), so the netlists are compared directly"; \
	  $(MAKE) --no-print-directory check-release-netlist-direct; exit; \
	elif [ $$status -ne 0 ]; then \
	  echo "FAIL check-release-netlist: the RTL could not be compared with release $(REFERENCE)'s: $${rtl:-status $$status}"; exit 1; \
	fi; \
	echo "the RTL equals release $(REFERENCE)'s ($$rtl), so each netlist is proved against it"; \
	failed=""; \
	for leg in "synthesized $(CHECK_RELEASE_NETLIST) $(CHECK_RELEASE_STAGES)" \
	  "reference $(CHECK_RELEASE_REFERENCE) $(CHECK_RELEASE_REFERENCE_STAGES)"; do \
	  set -- $$leg; \
	  $(MAKE) --no-print-directory check-netlist-rtl CHECK_NETLIST_RTL=$$2 CHECK_NETLIST_RTL_STAGES=$$3 \
	    CHECK_NETLIST_RTL_ROOT=$(CHECK_RELEASE_RTL_ROOT) CHECK_NETLIST_RTL_DIR=$(CHECK_RELEASE_DIR)/$$1 \
	    > $(CHECK_RELEASE_DIR)/$$1.out 2>&1; leg_status=$$?; \
	  cat $(CHECK_RELEASE_DIR)/$$1.out; \
	  line=$$(grep -E '^(PASS|FAIL) check-netlist-rtl:' $(CHECK_RELEASE_DIR)/$$1.out | tail -n 1); \
	  if [ $$leg_status -ne 0 ] || [ "$${line%% *}" != PASS ]; then \
	    failed="$$failed$${failed:+; }$$1: $${line#FAIL check-netlist-rtl: }"; \
	    [ -n "$$line" ] || failed="$${failed}ended with status $$leg_status and no result"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL check-release-netlist: $$failed"; exit 1; fi; \
	echo "PASS check-release-netlist: the RTL equals release $(REFERENCE)'s, and both $(CHECK_RELEASE_NETLIST) and $(CHECK_RELEASE_REFERENCE) are proved equal to it"

check-release-netlist-direct:
	$(call run_check,check-release-netlist,$(CHECK_RELEASE_DIR)/direct.log,$(call release_equiv,$(CHECK_RELEASE_NETLIST),$(CHECK_RELEASE_DIR)/direct),show)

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

# $(1) results folder, $(2) variables of the case
release_netlist_case = $(MAKE) --no-print-directory check-release-netlist CHECK_RELEASE_DIR=$(RELEASE_FAULT)/$(1) $(2)

# Release 1.1's reset of CTRL, with its RTL, which the direct comparison must refuse at
# intake_enable alone, and with the head's RTL, which the synthesized netlist's proof
# must refuse. Copies of the synthesized netlist that tests/cases/eco_netlist_faults.py
# writes: a live register renamed, refused because it has no partner, and a spare
# flip-flop added with its inputs tied and its output open, which must pass. The bank
# clock gates held open, as the macros were clocked up to release 1.3: refused at the
# eight macro clocks, and passed with those eight listed. The list with a macro's chip
# enable added, refused because that point is equal. Release 1.5's final netlist with
# the gate before intake_enable swapped for its dual, which its proof must refuse. Then
# a missing netlist on each side of both comparisons, RTL that cannot be compared, a
# budget of a few seconds, which leaves both proofs undecided, and a time-out of both.
RELEASE_CLOCK_POINTS := $(foreach bank,0 1 2 3 4 5 6 7,u_buffer.g_bank[$(bank)].u_sram.u_ram.clk)
RELEASE_EQUAL_POINT  := u_buffer.g_bank[0].u_sram.u_ram.ce_in
RELEASE_1_1_NETLIST  := $(RELEASE_FAULT)/release_1.1/synth/$(DESIGN).v
RELEASE_OPEN_NETLIST := $(RELEASE_FAULT)/clocks_open/synth/$(DESIGN).v

check-release-netlist-fault:
	@test -s $(LIBRARIES) || { echo "FAIL check-release-netlist: no cell libraries, run make kit"; exit 1; }
	@rm -rf $(RELEASE_FAULT) && mkdir -p $(RELEASE_FAULT)
	$(call release_fault_synth,release_1.1,tests/cases/rtl_1.1_ctrl_reset.patch)
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/release_1.1.log,$(call release_netlist_case,release_1.1_direct,CHECK_RELEASE_RTL_ROOT=$(RELEASE_FAULT)/release_1.1 CHECK_RELEASE_NETLIST=$(RELEASE_1_1_NETLIST)),differs but not listed: u_regs.intake_enable$$_SDFFE_PP0P_:data;)
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/synthesized_differs.log,$(call release_netlist_case,synthesized_differs,CHECK_RELEASE_NETLIST=$(RELEASE_1_1_NETLIST)),synthesized: $(RELEASE_1_1_NETLIST) differs from the RTL at axi_arready$(comma) exit 1)

	@$(PYTHON) tests/cases/eco_netlist_faults.py $(CHECK_RELEASE_NETLIST) $(RELEASE_FAULT)
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/renamed.log,$(call release_equiv,$(RELEASE_FAULT)/renamed.v,$(RELEASE_FAULT)/renamed),registers without a partner that a port or register reads: golden u_regs.release_enable$$_SDFFE_PP1P_$(comma) candidate u_regs.release_enable_renamed)
	$(call run_check,check-release-netlist,$(RELEASE_FAULT)/spare.log,$(call release_equiv,$(RELEASE_FAULT)/spare.v,$(RELEASE_FAULT)/spare))

	$(call release_fault_synth,clocks_open,tests/cases/bank_gate_always_on.patch)
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/clocks_open.log,$(call release_netlist_case,clocks_open_direct,CHECK_RELEASE_RTL_ROOT=$(RELEASE_FAULT)/clocks_open CHECK_RELEASE_NETLIST=$(RELEASE_OPEN_NETLIST)),differs but not listed: $(subst clk ,clk$(comma) ,$(RELEASE_CLOCK_POINTS));)
	@{ cat $(RELEASE_POINTS); $(foreach point,$(RELEASE_CLOCK_POINTS),echo '$(point)  # held open, listed to be passed';) } \
	  > $(RELEASE_FAULT)/clock_points.txt
	$(call run_check,check-release-netlist,$(RELEASE_FAULT)/clocks_listed.log,$(call release_netlist_case,clocks_listed_direct,CHECK_RELEASE_RTL_ROOT=$(RELEASE_FAULT)/clocks_open CHECK_RELEASE_NETLIST=$(RELEASE_OPEN_NETLIST) RELEASE_POINTS=$(RELEASE_FAULT)/clock_points.txt))

	@{ cat $(RELEASE_POINTS); echo "$(RELEASE_EQUAL_POINT)  # equal, listed to be refused"; } > $(RELEASE_FAULT)/equal_point.txt
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/equal_point.log,$(call release_equiv,$(CHECK_RELEASE_NETLIST),$(RELEASE_FAULT)/equal_point,,$(RELEASE_FAULT)/equal_point.txt),listed but not seen to differ: $(RELEASE_EQUAL_POINT))
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/missing.log,$(call release_equiv,$(RELEASE_FAULT)/missing.v,$(RELEASE_FAULT)/missing),no candidate netlist at $(RELEASE_FAULT)/missing.v)
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/missing_reference.log,$(call release_equiv,$(CHECK_RELEASE_NETLIST),$(RELEASE_FAULT)/missing_reference,$(RELEASE_FAULT)/missing_reference.v),no golden netlist at $(RELEASE_FAULT)/missing_reference.v)

	@$(PYTHON) tests/cases/netlist_rtl_faults.py $(CHECK_RELEASE_REFERENCE) $(RELEASE_FAULT)
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/reference_differs.log,$(call release_netlist_case,reference_differs,CHECK_RELEASE_REFERENCE=$(RELEASE_FAULT)/gate.v CHECK_RELEASE_REFERENCE_STAGES=$(CHECK_RELEASE_REFERENCE_STAGES)),reference: $(RELEASE_FAULT)/gate.v differs from the RTL at axi_arready$(comma) exit 1)
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/synthesized_missing.log,$(call release_netlist_case,synthesized_missing,CHECK_RELEASE_NETLIST=$(RELEASE_FAULT)/missing.v),synthesized: no netlist at $(RELEASE_FAULT)/missing.v)
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/reference_missing.log,$(call release_netlist_case,reference_missing,CHECK_RELEASE_REFERENCE=$(RELEASE_FAULT)/missing_reference.v),reference: no netlist at $(RELEASE_FAULT)/missing_reference.v)
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/rtl_missing.log,$(call release_netlist_case,rtl_missing,CHECK_RELEASE_RTL_ROOT=$(RELEASE_FAULT)/no_rtl),no $(firstword $(RTL)) under $(RELEASE_FAULT)/no_rtl)
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/undecided.log,$(call release_netlist_case,undecided,NETLIST_RTL_WALL_S=3),synthesized: $(CHECK_RELEASE_NETLIST) is left undecided against the RTL$(comma) exit 2; reference: $(CHECK_RELEASE_REFERENCE) is left undecided against the RTL$(comma) exit 2)
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/timed_out.log,$(call release_netlist_case,timed_out,NETLIST_RTL_TIMEOUT_S=2),synthesized: timed out$(comma) see $(RELEASE_FAULT)/timed_out/synthesized.log; reference: timed out)

# The RTL files of the head against release 1.5's, file by file, and a copy of the RTL
# with the macro clock gates held open, which the check must refuse
RELEASE_RTL_FAULT := $(RELEASE_CHECKS)/rtl-fault
release_rtl = timeout 120 bash scripts/release_rtl.sh $(REFERENCE_COMMIT) design.json $(1)

.PHONY: check-release-rtl check-release-rtl-fault
check-release-rtl:
	$(call run_check,check-release-rtl,$(RELEASE_CHECKS)/rtl.log,$(call release_rtl,.),show)

check-release-rtl-fault:
	@rm -rf $(RELEASE_RTL_FAULT) && mkdir -p $(RELEASE_RTL_FAULT) && cp -r rtl $(RELEASE_RTL_FAULT)/rtl
	@patch -s -p1 -d $(RELEASE_RTL_FAULT) < tests/cases/bank_gate_always_on.patch
	$(call expect_failure,check-release-rtl,$(RELEASE_RTL_FAULT)/check.log,$(call release_rtl,$(RELEASE_RTL_FAULT)),rtl/rrob_buffer.sv differs from its copy)

# The end of make signoff, where every check runs in this order. check-handoff-releases
# compares build/handoff with release 1.5's views.
# The tall layout of the head against release 1.5's, byte for byte: from release 1.6 a
# flow change that serves another outline must leave the tall one as it is. Then a copy
# of the DEF with one component moved, which the check must refuse.
CHECK_RELEASE_DEF           ?= build/flow/final/$(DESIGN).def
CHECK_RELEASE_DEF_REFERENCE ?= $(RELEASE_15_BUILD)/flow/final/$(DESIGN).def
RELEASE_DEF_FAULT           := $(RELEASE_CHECKS)/def-fault

# $(1) DEF
release_def = (for file in $(1) $(CHECK_RELEASE_DEF_REFERENCE); do \
	    test -s $$file || { echo "FAIL check-release-def: no DEF at $$file"; exit 1; }; done; \
	  head=$$(sha256sum < $(1) | cut -d' ' -f1); reference=$$(sha256sum < $(CHECK_RELEASE_DEF_REFERENCE) | cut -d' ' -f1); \
	  if [ "$$head" = "$$reference" ]; then echo "PASS check-release-def: $(1) is byte-equal to release $(REFERENCE)'s, sha256 $$head"; \
	  else echo "FAIL check-release-def: $(1) (sha256 $$head) differs from release $(REFERENCE)'s $(CHECK_RELEASE_DEF_REFERENCE) (sha256 $$reference)"; exit 1; fi)

.PHONY: check-release-def check-release-def-fault
check-release-def:
	$(call run_check,check-release-def,$(RELEASE_CHECKS)/def.log,$(call release_def,$(CHECK_RELEASE_DEF)),show)

check-release-def-fault:
	@rm -rf $(RELEASE_DEF_FAULT) && mkdir -p $(RELEASE_DEF_FAULT)
	@sed '0,/+ PLACED ( \([0-9]*\) /s//+ PLACED ( 1\1 /' $(CHECK_RELEASE_DEF) > $(RELEASE_DEF_FAULT)/moved.def
	$(call expect_failure,check-release-def,$(RELEASE_DEF_FAULT)/moved.log,$(call release_def,$(RELEASE_DEF_FAULT)/moved.def),differs from release $(REFERENCE))
	$(call expect_failure,check-release-def,$(RELEASE_DEF_FAULT)/missing.log,$(call release_def,$(RELEASE_DEF_FAULT)/missing.def),no DEF at $(RELEASE_DEF_FAULT)/missing.def)

release-checks: release-$(REFERENCE)
	@status=0; \
	for check in check-release-rtl check-release-rtl-fault check-release-def check-release-def-fault check-release-netlist check-handoff-releases check-release-netlist-fault; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
