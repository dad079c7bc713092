include tools/release.mk

# Release 1.2 is built from its own commit in a tree of its own, and its final netlist
# and hand-off views are the reference for release 1.3.
RELEASE_12_COMMIT  := 68b3517788b11185b112d36be9892ddbfcd650d6
RELEASE_12         := build/release-1.2
RELEASE_12_BUILD   := $(RELEASE_12)/build
RELEASE_12_NETLIST := $(RELEASE_12_BUILD)/eco/final/$(DESIGN).v
RELEASE_12_HANDOFF := $(RELEASE_12_BUILD)/handoff

# The flow repeats exactly only at the thread count that built the release.
RELEASE_12_THREADS := 8

# Variables of this make, those set on its command line included, are dropped from the
# release's environment, so that its own Makefile sets every one of them.
RELEASE_12_UNSET = MAKEFLAGS MFLAGS MAKELEVEL DESIGN_NAME PLATFORM_DIR LIB_DIR SDC_FILE NUM_CORES \
	  $(foreach setting,$(MAKEOVERRIDES),$(if $(findstring $$,$(setting)),,$(if $(findstring =,$(setting)), \
	    $(firstword $(subst :, ,$(subst =, ,$(setting)))))))
release_12_make = (cd $(RELEASE_12) && env $(addprefix -u ,$(sort $(RELEASE_12_UNSET))) \
	  $(MAKE) --no-print-directory THREADS=$(RELEASE_12_THREADS) CPUS=$(CPUS) $(1) > build/$(1).log 2>&1) \
	  || { tail -40 $(RELEASE_12_BUILD)/$(1).log; echo "FAIL release-1.2: make $(1) of commit $(RELEASE_12_COMMIT) failed, see $(RELEASE_12_BUILD)/$(1).log"; exit 1; }

# The tree is extracted again only for another commit, and the release's own make
# takes up whatever an earlier run left unfinished.
.PHONY: release-1.2
release-1.2:
	@git rev-parse --verify --quiet '$(RELEASE_12_COMMIT)^{commit}' > /dev/null || { \
	  echo "FAIL release-1.2: commit $(RELEASE_12_COMMIT) is not in this clone, which may be shallow (git fetch --unshallow)"; exit 1; }
	@if [ "$$(cat $(RELEASE_12_BUILD)/built.commit 2>/dev/null)" = $(RELEASE_12_COMMIT) ] \
	  && [ -s $(RELEASE_12_NETLIST) ] && [ -d $(RELEASE_12_HANDOFF) ]; then \
	  echo "release 1.2 is built from $(RELEASE_12_COMMIT) in $(RELEASE_12)"; exit 0; fi; \
	if [ "$$(cat $(RELEASE_12_BUILD)/extracted.commit 2>/dev/null)" != $(RELEASE_12_COMMIT) ]; then \
	  rm -rf $(RELEASE_12) && mkdir -p $(RELEASE_12_BUILD) \
	  && git archive --format=tar $(RELEASE_12_COMMIT) | tar -x -C $(RELEASE_12) && test -f $(RELEASE_12)/Makefile \
	  || { echo "FAIL release-1.2: commit $(RELEASE_12_COMMIT) could not be extracted into $(RELEASE_12)"; exit 1; }; \
	  echo $(RELEASE_12_COMMIT) > $(RELEASE_12_BUILD)/extracted.commit; \
	fi; \
	if [ -L $(RELEASE_12_BUILD) ] || [ ! -d $(RELEASE_12_BUILD) ]; then \
	  echo "FAIL release-1.2: $(RELEASE_12_BUILD) must be a folder of its own, not a link"; exit 1; fi; \
	echo "release 1.2: make eco-layout and make handoff of $(RELEASE_12_COMMIT) in $(RELEASE_12), $(RELEASE_12_THREADS) threads on cores $(CPUS)"; \
	$(call release_12_make,eco-layout); \
	$(call release_12_make,handoff); \
	test -s $(RELEASE_12_NETLIST) || { echo "FAIL release-1.2: no final netlist at $(RELEASE_12_NETLIST)"; exit 1; }; \
	echo $(RELEASE_12_COMMIT) > $(RELEASE_12_BUILD)/built.commit; \
	echo "release 1.2 built: final netlist $(RELEASE_12_NETLIST), sha256 $$(sha256sum < $(RELEASE_12_NETLIST) | cut -d' ' -f1)"

# Release 1.3's synthesized netlist against release 1.2's final netlist, with scan_en
# held at 0 and no point allowed to differ. Neither netlist is a prerequisite, so that
# the check never starts a flow.
RELEASE_CHECKS          := $(CHECKS)/release
CHECK_RELEASE_NETLIST   ?= $(SYNTH_NETLIST)
CHECK_RELEASE_REFERENCE ?= $(RELEASE_12_NETLIST)

# $(1) netlist, $(2) results folder, $(3) reference
release_equiv = CHECK_NAME=check-release-netlist GOLDEN=$(or $(3),$(CHECK_RELEASE_REFERENCE)) CANDIDATE=$(1) \
	  RESULTS_DIR=$(2) HELD="scan_en=0" ECO_EQUIV_WALL_S=$(RELEASE_EQUIV_WALL_S) $(RELEASE_EQUIV_RUN)

.PHONY: check-release-netlist check-release-netlist-fault release-checks

check-release-netlist:
	@test -s $(LIBRARIES) || { echo "FAIL check-release-netlist: no cell libraries, run make kit"; exit 1; }
	$(call run_check,check-release-netlist,$(RELEASE_CHECKS)/netlist.log,$(call release_equiv,$(CHECK_RELEASE_NETLIST),$(RELEASE_CHECKS)/netlist),show)

# Release 1.1's RTL synthesized with the same script, which the check must refuse at
# intake_enable alone. Then copies of release 1.3's netlist that
# tests/cases/eco_netlist_faults.py writes: a live register renamed, refused because it
# has no partner, and a spare flip-flop added with its inputs tied and its output open,
# passed as the spares of the final netlist are. Last, a missing netlist on each side.
RELEASE_FAULT := $(RELEASE_CHECKS)/netlist-fault

check-release-netlist-fault:
	@test -s $(LIBRARIES) || { echo "FAIL check-release-netlist: no cell libraries, run make kit"; exit 1; }
	@rm -rf $(RELEASE_FAULT) && mkdir -p $(RELEASE_FAULT)/synth && cp -r rtl $(RELEASE_FAULT)/rtl
	@patch -s -p1 -d $(RELEASE_FAULT) < tests/cases/rtl_1.1_ctrl_reset.patch
	@RESULTS_DIR=$(abspath $(RELEASE_FAULT)/synth) RTL_FILES="$(abspath $(addprefix $(RELEASE_FAULT)/,$(RTL)))" \
	  SYNTH_PARAMETERS="$(PARAMETERS)" $(SYNTH_RUN) > $(RELEASE_FAULT)/synth/synth.log 2>&1 \
	  || { tail -20 $(RELEASE_FAULT)/synth/synth.log; echo "FAIL check-release-netlist: release 1.1's RTL did not synthesize"; exit 1; }
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/release_1.1.log,$(call release_equiv,$(RELEASE_FAULT)/synth/$(DESIGN).v,$(RELEASE_FAULT)/release_1.1),differs but not listed: u_regs.intake_enable$$_SDFFE_PP1P_:data;)
	@$(PYTHON) tests/cases/eco_netlist_faults.py $(CHECK_RELEASE_NETLIST) $(RELEASE_FAULT)
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/renamed.log,$(call release_equiv,$(RELEASE_FAULT)/renamed.v,$(RELEASE_FAULT)/renamed),registers without a partner that a port or register reads: golden u_regs.release_enable$$_SDFFE_PP1P_$(comma) candidate u_regs.release_enable_renamed)
	$(call run_check,check-release-netlist,$(RELEASE_FAULT)/spare.log,$(call release_equiv,$(RELEASE_FAULT)/spare.v,$(RELEASE_FAULT)/spare))
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/missing.log,$(call release_equiv,$(RELEASE_FAULT)/missing.v,$(RELEASE_FAULT)/missing),no candidate netlist at $(RELEASE_FAULT)/missing.v)
	$(call expect_failure,check-release-netlist,$(RELEASE_FAULT)/missing_reference.log,$(call release_equiv,$(CHECK_RELEASE_NETLIST),$(RELEASE_FAULT)/missing_reference,$(RELEASE_FAULT)/missing_reference.v),no golden netlist at $(RELEASE_FAULT)/missing_reference.v)

# The end of make signoff. check-handoff-releases compares build/handoff with
# $(RELEASE_12_HANDOFF). The checks run in this order and all of them run.
release-checks: release-1.2
	@status=0; \
	for check in check-release-netlist check-release-netlist-fault check-handoff-releases; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
