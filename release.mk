include tools/release.mk

# Each release is built from its own commit in a tree of its own. Release 1.6's final
# netlist and hand-off views of both outlines are the reference of the release checks,
# and releases 1.4 and 1.5 stay buildable for the release notes.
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

RELEASE_16_COMMIT       := cf37233a10622d21cdd8c37e403d0185109715d3
RELEASE_16              := build/release-1.6
RELEASE_16_BUILD        := $(RELEASE_16)/build
RELEASE_16_NETLIST      := $(RELEASE_16_BUILD)/flow/final/$(DESIGN).v
RELEASE_16_HANDOFF      := $(RELEASE_16_BUILD)/handoff
RELEASE_16_WIDE_HANDOFF := $(RELEASE_16_BUILD)/handoff_wide

# The flow repeats exactly only at the thread count that built the release.
RELEASE_14_THREADS := 8
RELEASE_15_THREADS := 8
RELEASE_16_THREADS := 8

# outlines that a release builds, the tall one alone up to release 1.5
RELEASE_16_OUTLINES := tall wide

# reference of every release check
REFERENCE          := 1.6
REFERENCE_COMMIT   := $(RELEASE_16_COMMIT)
REFERENCE_NETLIST  := $(RELEASE_16_NETLIST)

# Variables of this make, those set on its command line included, are dropped from the
# release's environment, so that its own Makefile sets every one of them.
RELEASE_UNSET = MAKEFLAGS MFLAGS MAKELEVEL DESIGN_NAME PLATFORM_DIR LIB_DIR SDC_FILE NUM_CORES \
	  $(foreach setting,$(MAKEOVERRIDES),$(if $(findstring $$,$(setting)),,$(if $(findstring =,$(setting)), \
	    $(firstword $(subst :, ,$(subst =, ,$(setting)))))))

# The recipe below serves every release, named by the stem of its target (1.4).
release_var = $(RELEASE_$(subst .,,$*)$(if $(1),_$(1)))

# $(1) goal, $(2) outline, $(3) further options. The log is named by the goal, with the
# outline after it for any outline but the tall one (gds_wide.log).
release_log = build/$(1)$(if $(filter-out tall,$(2)),_$(2)).log
release_make = (cd $(call release_var,) && env $(addprefix -u ,$(sort $(RELEASE_UNSET))) \
	  $(MAKE) --no-print-directory THREADS=$(call release_var,THREADS) CPUS=$(CPUS) OUTLINE=$(2) $(3) $(1) \
	  > $(call release_log,$(1),$(2)) 2>&1) \
	  || { tail -40 $(call release_var,)/$(call release_log,$(1),$(2)); \
	  echo "FAIL release-$*: make $(1) of the $(2) outline of commit $(call release_var,COMMIT) failed, see $(call release_var,)/$(call release_log,$(1),$(2))"; exit 1; }

# A release's make handoff ends by comparing its views with the release before it, which
# it would build from the project's history, and the extracted tree has none. The rest of
# that target is handed to the release's make instead, in its own variables: the views,
# their read-back and the constraint check. A release before 1.6 has no outline
# variables, and its views take the design's name in build/handoff.
RELEASE_VIEWS := handoff-views: ; $$(MAKE) --no-print-directory $$(HANDOFF_FILES) $$(HANDOFF_LOGS)/checked \
	  $$(if $$(OUTLINE_STEM),&& rm -rf $$(HANDOFF_SDC_DIR) && mkdir -p $$(HANDOFF_SDC_DIR) $$(foreach mode,$$(MODEL_MODES), \
	    && ln -s $$(abspath $$(HANDOFF)/$$(VIEW_STEM)_$$(mode).sdc) $$(HANDOFF_SDC_DIR)/$$(DESIGN)_$$(mode).sdc)) \
	  && $$(MAKE) --no-print-directory check-handoff-sdc CHECK_HANDOFF_NETLIST=$$(HANDOFF)/$$(or $$(VIEW_STEM),$$(DESIGN)).v \
	  CHECK_HANDOFF_SDC_DIR=$$(or $$(HANDOFF_SDC_DIR),$$(HANDOFF)) CHECKS=$$(HANDOFF_CHECKS)

# final netlist and abstract of each outline of the release, as its own make names them
release_outputs = $(foreach outline,$(or $(call release_var,OUTLINES),tall), \
	  $(call release_var,BUILD)/flow$(if $(filter-out tall,$(outline)),_$(outline))/final/$(DESIGN).v \
	  $(call release_var,BUILD)/handoff$(if $(filter-out tall,$(outline)),_$(outline))/$(DESIGN)$(if $(filter-out tall,$(outline)),_$(outline)).lef)

# The tree is extracted again only for another commit, and the release's own make
# takes up whatever an earlier run left unfinished. Each release builds the layout of
# its own default grade with make gds, in each of its outlines.
.PHONY: release-1.4 release-1.5 release-1.6
release-1.4 release-1.5 release-1.6: release-%:
	@git rev-parse --verify --quiet '$(call release_var,COMMIT)^{commit}' > /dev/null || { \
	  echo "FAIL release-$*: commit $(call release_var,COMMIT) is not in this clone, which may be shallow (git fetch --unshallow)"; exit 1; }
	@built=yes; for file in $(release_outputs); do [ -s $$file ] || built=; done; \
	if [ "$$(cat $(call release_var,BUILD)/built.commit 2>/dev/null)" = $(call release_var,COMMIT) ] && [ -n "$$built" ]; then \
	  echo "release $* is built from $(call release_var,COMMIT) in $(call release_var,)"; exit 0; fi; \
	if [ "$$(cat $(call release_var,BUILD)/extracted.commit 2>/dev/null)" != $(call release_var,COMMIT) ]; then \
	  rm -rf $(call release_var,) && mkdir -p $(call release_var,BUILD) \
	  && git archive --format=tar $(call release_var,COMMIT) | tar -x -C $(call release_var,) && test -f $(call release_var,)/Makefile \
	  || { echo "FAIL release-$*: commit $(call release_var,COMMIT) could not be extracted into $(call release_var,)"; exit 1; }; \
	  echo $(call release_var,COMMIT) > $(call release_var,BUILD)/extracted.commit; \
	fi; \
	if [ -L $(call release_var,BUILD) ] || [ ! -d $(call release_var,BUILD) ]; then \
	  echo "FAIL release-$*: $(call release_var,BUILD) must be a folder of its own, not a link"; exit 1; fi; \
	$(foreach outline,$(or $(call release_var,OUTLINES),tall), \
	  echo "release $*: make gds and the hand-off views of the $(outline) outline of $(call release_var,COMMIT) in $(call release_var,), $(call release_var,THREADS) threads on cores $(CPUS)"; \
	  $(call release_make,gds,$(outline)); \
	  $(call release_make,handoff-views,$(outline),--eval='$(RELEASE_VIEWS)');) \
	for file in $(release_outputs); do \
	  test -s $$file || { echo "FAIL release-$*: no $$file after its make"; exit 1; }; done; \
	echo $(call release_var,COMMIT) > $(call release_var,BUILD)/built.commit; \
	for file in $(filter %.v,$(release_outputs)); do \
	  echo "release $* built: final netlist $$file, sha256 $$(sha256sum < $$file | cut -d' ' -f1)"; done

# The synthesized netlist against release 1.6's final netlist, with scan_en held at 0
# and the scan inputs tied low, in three legs. The synthesized netlist is proved against
# the RTL, release 1.6's final netlist with its chains, spares and fill against release
# 1.6's RTL from its commit, and the two netlists are compared directly, where only the
# points of release_points.txt may differ and each of them must. Neither netlist is a
# prerequisite, so that the check never starts a flow.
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

# Release 1.6's RTL is taken from its commit into the results folder. A leg that ends
# without its PASS line fails the check, whatever its status.
# the legs that the check runs, all of them but in a fault case meant for one
CHECK_RELEASE_LEGS ?= synthesized reference rtl

check-release-netlist:
	@test -s $(LIBRARIES) || { echo "FAIL check-release-netlist: no cell libraries, run make kit"; exit 1; }
	@rm -rf $(CHECK_RELEASE_DIR) && mkdir -p $(CHECK_RELEASE_DIR)/reference-rtl
	@git archive --format=tar $(REFERENCE_COMMIT) $(RTL) | tar -x -C $(CHECK_RELEASE_DIR)/reference-rtl \
	  || { echo "FAIL check-release-netlist: the RTL of release $(REFERENCE) could not be taken from $(REFERENCE_COMMIT)"; exit 1; }
	@failed=""; \
	for leg in "synthesized $(CHECK_RELEASE_NETLIST) $(CHECK_RELEASE_STAGES) $(CHECK_RELEASE_RTL_ROOT)" \
	  "reference $(CHECK_RELEASE_REFERENCE) $(CHECK_RELEASE_REFERENCE_STAGES) $(CHECK_RELEASE_DIR)/reference-rtl" rtl; do \
	  set -- $$leg; \
	  case " $(CHECK_RELEASE_LEGS) " in *" $$1 "*) ;; *) continue ;; esac; \
	  if [ $$1 = rtl ]; then \
	    $(call release_rtl_equiv,$(CHECK_RELEASE_DIR)/reference-rtl,$(CHECK_RELEASE_RTL_ROOT),$(CHECK_RELEASE_DIR)/rtl) \
	      > $(CHECK_RELEASE_DIR)/rtl.out 2>&1; leg_status=$$?; check=check-release-netlist; \
	    [ $$leg_status -ne 124 ] || echo "FAIL check-release-netlist: timed out, see $(CHECK_RELEASE_DIR)/rtl" >> $(CHECK_RELEASE_DIR)/rtl.out; \
	  else \
	    $(MAKE) --no-print-directory check-netlist-rtl CHECK_NETLIST_RTL=$$2 CHECK_NETLIST_RTL_STAGES=$$3 \
	      CHECK_NETLIST_RTL_ROOT=$$4 CHECK_NETLIST_RTL_DIR=$(CHECK_RELEASE_DIR)/$$1 > $(CHECK_RELEASE_DIR)/$$1.out 2>&1; \
	    leg_status=$$?; check=check-netlist-rtl; \
	  fi; \
	  sed "s/^\(PASS\|FAIL\) check-release-netlist:/\1 RTL comparison:/" $(CHECK_RELEASE_DIR)/$$1.out; \
	  line=$$(grep -E "^(PASS|FAIL) $$check:" $(CHECK_RELEASE_DIR)/$$1.out | tail -n 1); \
	  if [ $$leg_status -ne 0 ] || [ "$${line%% *}" != PASS ]; then \
	    failed="$$failed$${failed:+; }$$1: $${line#FAIL $$check: }"; \
	    [ -n "$$line" ] || failed="$${failed}ended with status $$leg_status and no result"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL check-release-netlist: $$failed"; exit 1; fi; \
	echo "PASS check-release-netlist: $(CHECK_RELEASE_NETLIST) proved equal to the RTL, $(CHECK_RELEASE_REFERENCE) to release $(REFERENCE)'s RTL, and the two RTLs equal but at the listed points of $(RELEASE_POINTS)"

# The RTL of the head against the reference's in Yosys, with the listed points cut on
# both sides and every other point proved equal. It stands in for the direct comparison
# of the two netlists, which leaves u_alloc.arready undecided against release 1.6's final
# netlist (record 049), and with the two proofs against each RTL it decides every point.
RELEASE_RTL_TIMEOUT_S ?= 1200
release_rtl_equiv = timeout $(RELEASE_RTL_TIMEOUT_S) $(PIN) python3 scripts/release_rtl_equiv.py --reference $(1) --head $(2) \
	  --design design.json --points $(or $(4),$(RELEASE_POINTS)) --out $(3)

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

# A case meant for one leg runs that leg alone, and its FAIL line must name it.
release_leg_case = $(call release_netlist_case,$(1),$(2) CHECK_RELEASE_LEGS='$(3)')

# Release 1.1's reset of CTRL on the head's RTL, which the RTL comparison must refuse at
# intake_enable and the synthesized netlist's proof against the head's RTL must refuse
# too. The bank clock gates held open, as the macros were clocked up to release 1.3,
# which the RTL comparison must refuse at the gates. A range of the list over banks that
# do not exist. Release 1.6's final netlist with the gate before intake_enable swapped for
# its dual, which its proof must refuse. Then a missing netlist on each side, missing
# RTL, a budget of a few seconds, which leaves both netlist proofs undecided, and a
# time-out of each leg.
RELEASE_ABSENT_RANGE := u_buffer.g_bank[{8..9}].u_sram.u_ram.wd_in[{0..255}]
RELEASE_1_1_NETLIST  := $(RELEASE_FAULT)/release_1.1/synth/$(DESIGN).v

# $(1) case, $(2) points added to the list, $(3) their reason
define release_points_case
	@{ cat $(RELEASE_POINTS); $(foreach point,$(2),echo '$(point)  # $(3)';) } > $(RELEASE_FAULT)/$(1).txt
endef

check-release-netlist-fault:
	@test -s $(LIBRARIES) || { echo "FAIL check-release-netlist: no cell libraries, run make kit"; exit 1; }
	@rm -rf $(RELEASE_FAULT) && mkdir -p $(RELEASE_FAULT)
	$(call release_fault_synth,release_1.1,tests/cases/rtl_1.1_ctrl_reset.patch)
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/release_1.1.log,$(call release_leg_case,release_1.1_rtl,CHECK_RELEASE_RTL_ROOT=$(RELEASE_FAULT)/release_1.1,rtl),not proved equal and not listed: u_regs.intake_enable)
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/synthesized_differs.log,$(call release_leg_case,synthesized_differs,CHECK_RELEASE_NETLIST=$(RELEASE_1_1_NETLIST),synthesized),synthesized: $(RELEASE_1_1_NETLIST) differs from the RTL at axi_arready$(comma) exit 1)

	@rm -rf $(RELEASE_FAULT)/clocks_open && mkdir -p $(RELEASE_FAULT)/clocks_open && cp -r rtl $(RELEASE_FAULT)/clocks_open/rtl
	@patch -s -p1 -d $(RELEASE_FAULT)/clocks_open < tests/cases/bank_gate_always_on.patch
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/clocks_open.log,$(call release_leg_case,clocks_open_rtl,CHECK_RELEASE_RTL_ROOT=$(RELEASE_FAULT)/clocks_open,rtl),not proved equal and not listed: u_buffer.g_bank)
	$(call release_points_case,absent_range,$(RELEASE_ABSENT_RANGE),no such bank$(comma) listed to be refused)
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/absent_range.log,$(call release_leg_case,absent_range,RELEASE_POINTS=$(RELEASE_FAULT)/absent_range.txt,rtl),selection contains 0 elements instead of the asserted 1: w:u_buffer.g_bank[8].u_sram.u_ram.wd_in)

	@$(PYTHON) tests/cases/netlist_rtl_faults.py $(CHECK_RELEASE_REFERENCE) $(RELEASE_FAULT)
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/reference_differs.log,$(call release_leg_case,reference_differs,CHECK_RELEASE_REFERENCE=$(RELEASE_FAULT)/gate.v CHECK_RELEASE_REFERENCE_STAGES=$(CHECK_RELEASE_REFERENCE_STAGES),reference),reference: $(RELEASE_FAULT)/gate.v differs from the RTL at axi_arready$(comma) exit 1)
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/synthesized_missing.log,$(call release_leg_case,synthesized_missing,CHECK_RELEASE_NETLIST=$(RELEASE_FAULT)/missing.v,synthesized),synthesized: no netlist at $(RELEASE_FAULT)/missing.v)
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/reference_missing.log,$(call release_leg_case,reference_missing,CHECK_RELEASE_REFERENCE=$(RELEASE_FAULT)/missing_reference.v,reference),reference: no netlist at $(RELEASE_FAULT)/missing_reference.v)
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/rtl_missing.log,$(call release_leg_case,rtl_missing,CHECK_RELEASE_RTL_ROOT=$(RELEASE_FAULT)/no_rtl,synthesized rtl),rtl: no $(firstword $(RTL)) under $(RELEASE_FAULT)/no_rtl)
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/undecided.log,$(call release_leg_case,undecided,NETLIST_RTL_WALL_S=3,synthesized reference),synthesized: $(CHECK_RELEASE_NETLIST) is left undecided against the RTL$(comma) exit 2; reference: $(CHECK_RELEASE_REFERENCE) is left undecided against the RTL$(comma) exit 2)
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/timed_out.log,$(call release_netlist_case,timed_out,NETLIST_RTL_TIMEOUT_S=2 RELEASE_RTL_TIMEOUT_S=2),synthesized: timed out$(comma) see $(RELEASE_FAULT)/timed_out/synthesized.log; reference: timed out$(comma) see $(RELEASE_FAULT)/timed_out/reference.log; rtl: timed out$(comma) see $(RELEASE_FAULT)/timed_out/rtl)

# The RTL files of the head against release 1.6's, which must differ by exactly the
# hunks of release_change.patch. make release-change writes those hunks anew from the
# work tree below the file's comment lines, which give the change's reason.
RELEASE_CHANGE    := release_change.patch
RELEASE_RTL_FAULT := $(RELEASE_CHECKS)/rtl-fault
release_rtl = timeout 120 bash scripts/release_rtl.sh $(REFERENCE_COMMIT) design.json $(1) $(or $(2),$(RELEASE_CHANGE)) $(3)

.PHONY: check-release-rtl check-release-rtl-fault release-change
check-release-rtl:
	$(call run_check,check-release-rtl,$(RELEASE_CHECKS)/rtl.log,$(call release_rtl,.),show)

release-change:
	$(call release_rtl,.,,--write)

# Release 1.6's RTL with the listed change applied, which must pass, then with the bank
# clock gates held open as well, refused at that file. Release 1.6's RTL as it is,
# refused because the listed change is missing from it, a copy without one of the RTL
# files, and a listed change that is not there.
check-release-rtl-fault:
	@rm -rf $(RELEASE_RTL_FAULT) && mkdir -p $(RELEASE_RTL_FAULT)/changed $(RELEASE_RTL_FAULT)/reference
	@git archive --format=tar $(REFERENCE_COMMIT) $(RTL) | tar -x -C $(RELEASE_RTL_FAULT)/reference
	@cp -r $(RELEASE_RTL_FAULT)/reference/rtl $(RELEASE_RTL_FAULT)/changed && patch -s -p1 -d $(RELEASE_RTL_FAULT)/changed < $(RELEASE_CHANGE)
	$(call run_check,check-release-rtl,$(RELEASE_RTL_FAULT)/changed.log,$(call release_rtl,$(RELEASE_RTL_FAULT)/changed))
	@cp -r $(RELEASE_RTL_FAULT)/changed $(RELEASE_RTL_FAULT)/gates_open && patch -s -p1 -d $(RELEASE_RTL_FAULT)/gates_open < tests/cases/bank_gate_always_on.patch
	$(call expect_failure,check-release-rtl,$(RELEASE_RTL_FAULT)/gates_open.log,$(call release_rtl,$(RELEASE_RTL_FAULT)/gates_open),rtl/rrob_buffer.sv differs from its copy at $(REFERENCE_COMMIT) other than by the listed change)
	$(call expect_failure,check-release-rtl,$(RELEASE_RTL_FAULT)/unchanged.log,$(call release_rtl,$(RELEASE_RTL_FAULT)/reference),rtl/rrob_ret_write.sv equals its copy at $(REFERENCE_COMMIT)$(comma) but the listed change has hunks for it)
	@cp -r $(RELEASE_RTL_FAULT)/changed $(RELEASE_RTL_FAULT)/file_missing && rm $(RELEASE_RTL_FAULT)/file_missing/$(lastword $(RTL))
	$(call expect_failure,check-release-rtl,$(RELEASE_RTL_FAULT)/file_missing.log,$(call release_rtl,$(RELEASE_RTL_FAULT)/file_missing),no $(lastword $(RTL)) under $(RELEASE_RTL_FAULT)/file_missing)
	$(call expect_failure,check-release-rtl,$(RELEASE_RTL_FAULT)/change_missing.log,$(call release_rtl,.,$(RELEASE_RTL_FAULT)/missing.patch),no listed change at $(RELEASE_RTL_FAULT)/missing.patch)

# The end of make signoff, where every check runs in this order. The RTL differs from
# release 1.6's by the listed change, so the synthesized netlist is compared with
# release 1.6's final netlist point by point. Each outline's hand-off views are
# compared with release 1.6's views of the same outline. The tall layout is built with
# new flow settings from release 1.7 on and differs from release 1.6's by design, so
# its DEF is no longer compared byte for byte; release 1.6's commit keeps that check.
RELEASE_CHECK_GOALS := check-release-rtl check-release-rtl-fault check-release-netlist check-release-netlist-fault \
	  check-handoff-releases check-handoff-releases-fault
RELEASE_WIDE_GOALS  := check-handoff-releases check-handoff-releases-fault

release-checks: release-$(REFERENCE)
	@status=0; \
	for check in $(RELEASE_CHECK_GOALS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	for check in $(RELEASE_WIDE_GOALS); do \
	  $(MAKE) --no-print-directory OUTLINE=wide $$check || status=1; \
	done; \
	exit $$status
