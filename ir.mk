# static drop of a final layout at TT with the write-data trees at a chosen activity,
# run outside the sign-off
IR_DEF             ?= $(FINAL_DEF)
IR_SPEF            ?= $(FLOW)/final/$(DESIGN).spef
IR_DATA_ACTIVITY   ?= 0.445
IR_GLOBAL_ACTIVITY ?=
IR_TREES           ?=
IR_SETS            ?=
IR_SPLIT           ?=
IR_RAILS           ?=
IR_PROBES          ?=
IR_OUT             ?= build/ir16/$(OUTLINE)
IR_TIMEOUT         ?= 3600

# $(1) DEF, $(2) SPEF, $(3) output folder, $(4) trees, $(5) activity sets, $(6) time-out
ir_activity = DEF=$(1) SPEF=$(2) OUT_DIR=$(3) LIB_DIR=$(abspath $(KIT)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  IR_DATA_ACTIVITY="$(IR_DATA_ACTIVITY)" IR_GLOBAL_ACTIVITY="$(IR_GLOBAL_ACTIVITY)" \
	  IR_TREES="$(4)" IR_SETS="$(5)" IR_SPLIT="$(IR_SPLIT)" IR_RAILS="$(IR_RAILS)" IR_PROBES="$(IR_PROBES)" \
	  OMP_NUM_THREADS=1 timeout $(or $(6),$(IR_TIMEOUT)) $(PIN) openroad -no_init -no_splash -threads 1 -exit \
	  scripts/ir_activity.tcl

ir_shown = ^(supply|resistances|write-data|read path|clock|global|activity|set|probe|SPLIT|rails)[ :]

# The script prints one RESULT line for each net and activity set. A run that ends
# otherwise gets a FAIL line here, whatever its own last line said.
define ir_check
	@mkdir -p $(3)
	@$(call ir_activity,$(1),$(2),$(3),$(IR_TREES),$(IR_SETS)) > $(3)/ir_activity.log 2>&1; status=$$?; \
	results=$$(grep -c '^RESULT ' $(3)/ir_activity.log); \
	expected=$$(( 2 * $(words $(or $(IR_SETS),$(IR_DATA_ACTIVITY))) )); \
	line=$$(grep '^FAIL ir-activity:' $(3)/ir_activity.log | tail -n 1); \
	if [ $$status -eq 124 ]; then line="FAIL ir-activity: timed out, see $(3)/ir_activity.log"; \
	elif [ -z "$$line" ] && [ $$status -ne 0 ]; then line="FAIL ir-activity: ended with status $$status, see $(3)/ir_activity.log"; \
	elif [ -z "$$line" ] && [ $$results -ne $$expected ]; then line="FAIL ir-activity: $$results drops reported, expected $$expected"; fi; \
	grep -E '$(ir_shown)' $(3)/ir_activity.log; \
	grep '^RESULT ' $(3)/ir_activity.log; \
	if [ -n "$$line" ]; then echo "$$line"; exit 1; fi
endef

.PHONY: ir-activity ir-activity-fault check-drop-data check-drop-data-fault

ir-activity:
	$(call ir_check,$(IR_DEF),$(IR_SPEF),$(IR_OUT))

# a missing SPEF, and the DEF without its M9 straps, which must stop before any analysis
IR_FAULTS := $(IR_OUT)/fault
ir-activity-fault:
	@rm -rf $(IR_FAULTS) && mkdir -p $(IR_FAULTS)
	$(call expect_failure,ir-activity,$(IR_FAULTS)/no_spef.log,$(call ir_activity,$(IR_DEF),$(IR_FAULTS)/absent.spef,$(IR_FAULTS)/no_spef),no file at $(IR_FAULTS)/absent.spef)
	@$(PYTHON) tests/cases/ir_strap_fault.py $(IR_DEF) $(IR_FAULTS)/no_straps.def
	$(call expect_failure,ir-activity,$(IR_FAULTS)/no_straps.log,$(call ir_activity,$(IR_FAULTS)/no_straps.def,$(IR_SPEF),$(IR_FAULTS)/no_straps),VDD has no M9 strap among its pins)
	@rm -f $(IR_FAULTS)/no_straps.def

# drop with the worst-case data
# The two write-data registers never load in the same cycle, so the sum of their trees'
# activities is at most one a cycle and the drop, linear in them, is worst with one tree
# at 1.0 and the other still. Sets b and c are those two cases with the read path at 1.0.
# The workload, the old 0.445 split evenly between the halves, can be added as
# a:west=0.2225,east=0.2225,read=0.11 at about four minutes a set.
DROP_DEF         ?= $(FLOW)/final/$(DESIGN).def
DROP_SPEF        ?= $(FLOW)/final/$(DESIGN).spef
DROP_OUT         ?= build/checks$(OUTLINE_STEM)/drop_data
DROP_TREES       ?= west u_ret_write.write_data_west* east u_ret_write.write_data_east*
DROP_SETS        ?= b:west=1.0,east=0,read=1.0 c:west=0,east=1.0,read=1.0
DROP_WORST_SETS  ?= b c
DROP_LIMIT_PCT   ?= 2.0
DROP_AIM_PCT     ?= 1.6
DROP_TIMEOUT     ?= 1500
DROP_SET_NAMES    = $(foreach item,$(DROP_SETS),$(firstword $(subst :, ,$(item))))

# $(1) output folder with ir_activity.log and status. Every set must give one parseable
# RESULT line for each net, and each net of the worst sets must be within the limit.
drop_awk = BEGIN { n = split(names, set_list, " "); w = split(worst, worst_list, " "); bad = "" } \
  /^RESULT / { \
    if ($$0 !~ /^RESULT (VDD|VSS) set [A-Za-z0-9_.]+: worst drop [0-9]+\.[0-9]+ mV, [0-9]+\.[0-9]+% of 0\.70 V, at \(/) { \
      if (bad == "") bad = "a result line does not parse: " $$0; next }; \
    key = $$2 " " substr($$4, 1, length($$4) - 1); count[key]++; drop[key] = $$7; \
    place[key] = $$0; sub(/.* at /, "", place[key]); sub(/, of [0-9]+ pins$$/, "", place[key]) } \
  END { \
    if (bad != "") { print "FAIL check-drop-data: " bad; exit }; \
    if (limit !~ /^[0-9]+(\.[0-9]+)?$$/ || aim !~ /^[0-9]+(\.[0-9]+)?$$/ || w == 0) { \
      print "FAIL check-drop-data: limit, aim or worst sets not given"; exit }; \
    for (i = 1; i <= n; i++) for (j = 1; j <= 2; j++) { \
      key = (j == 1 ? "VDD" : "VSS") " " set_list[i]; \
      if (count[key] != 1) { print "FAIL check-drop-data: " (count[key] + 0) " result lines for " key ", expected one"; exit } }; \
    over = 0; top = -1; \
    for (i = 1; i <= w; i++) for (j = 1; j <= 2; j++) { \
      key = (j == 1 ? "VDD" : "VSS") " " worst_list[i]; \
      if (!(key in count)) { print "FAIL check-drop-data: the worst set " worst_list[i] " is not among the sets run"; exit }; \
      pct = drop[key] / 700 * 100; if (pct > top) top = pct; \
      printf "check-drop-data: %s, set %s: %.2f mV, %.2f%%, at %s\n", (j == 1 ? "VDD" : "VSS"), worst_list[i], drop[key], pct, place[key]; \
      if (pct > limit + 1e-9) over++ }; \
    verdict = sprintf("worst %.2f%% against the limit of %s%%, aim of %s%% %s", top, limit, aim, top > aim + 1e-9 ? "not met" : "met"); \
    if (over > 0) print "FAIL check-drop-data: " over " worst-case rail drops over the limit, " verdict; \
    else print "PASS check-drop-data: " verdict }

define drop_verdict
	@log=$(1)/ir_activity.log; status=$$(cat $(1)/status 2>/dev/null); line=""; \
	if [ ! -s $$log ]; then line="FAIL check-drop-data: no log at $$log"; \
	elif [ -z "$$status" ]; then line="FAIL check-drop-data: no exit status at $(1)/status"; \
	elif [ "$$status" = 124 ]; then line="FAIL check-drop-data: timed out after $(DROP_TIMEOUT) s, see $$log"; \
	elif [ "$$status" != 0 ]; then reason=$$(grep '^FAIL ir-activity:' $$log | tail -n 1); \
	  line="FAIL check-drop-data: the analysis ended with status $$status$${reason:+, $$reason}"; fi; \
	if [ -z "$$line" ]; then \
	  figures=$$(awk -v limit="$(DROP_LIMIT_PCT)" -v aim="$(DROP_AIM_PCT)" -v names="$(DROP_SET_NAMES)" \
	    -v worst="$(DROP_WORST_SETS)" '$(drop_awk)' $$log); \
	  line=$$(echo "$$figures" | grep -E '^(PASS|FAIL) check-drop-data:' | tail -n 1); \
	  echo "$$figures" | grep -v -E '^(PASS|FAIL) '; \
	  [ -n "$$line" ] || line="FAIL check-drop-data: no verdict from the result lines"; \
	fi; \
	echo "$$line"; [ "$${line%% *}" = PASS ]
endef

# $(1) DEF, $(2) SPEF, $(3) output folder
define drop_run
	@rm -rf $(3) && mkdir -p $(3)
	@$(call ir_activity,$(1),$(2),$(3),$(DROP_TREES),$(DROP_SETS),$(DROP_TIMEOUT)) > $(3)/ir_activity.log 2>&1; \
	  echo $$? > $(3)/status
	@grep -E '$(ir_shown)|^RESULT ' $(3)/ir_activity.log || true
endef

check-drop-data:
	$(call drop_run,$(DROP_DEF),$(DROP_SPEF),$(DROP_OUT))
	$(call drop_verdict,$(DROP_OUT))

# A limit under the measured drop, result lines lost or garbled, a run cut short, a
# missing SPEF and a DEF without its M9 straps must each give FAIL. The first three reuse
# the log of the last check-drop-data run.
DROP_FAULTS := $(DROP_OUT)_fault
check-drop-data-fault:
	@rm -rf $(DROP_FAULTS) && mkdir -p $(DROP_FAULTS)/low_limit $(DROP_FAULTS)/lost_line $(DROP_FAULTS)/garbled
	@[ -s $(DROP_OUT)/ir_activity.log ] || { echo "FAIL check-drop-data-fault: run check-drop-data first, no log at $(DROP_OUT)"; exit 1; }
	@cp $(DROP_OUT)/ir_activity.log $(DROP_OUT)/status $(DROP_FAULTS)/low_limit/
	$(call expect_failure,check-drop-data,$(DROP_FAULTS)/low_limit.log,$(MAKE) --no-print-directory -f Makefile drop-verdict DROP_OUT=$(DROP_FAULTS)/low_limit DROP_LIMIT_PCT=0.5,rail drops over the limit)
	@grep -v '^RESULT VSS set c:' $(DROP_OUT)/ir_activity.log > $(DROP_FAULTS)/lost_line/ir_activity.log; \
	  cp $(DROP_OUT)/status $(DROP_FAULTS)/lost_line/
	$(call expect_failure,check-drop-data,$(DROP_FAULTS)/lost_line.log,$(MAKE) --no-print-directory -f Makefile drop-verdict DROP_OUT=$(DROP_FAULTS)/lost_line,0 result lines for VSS c)
	@sed 's/^\(RESULT VDD set b: worst drop\) [0-9.]* mV/\1 n\/a mV/' $(DROP_OUT)/ir_activity.log > $(DROP_FAULTS)/garbled/ir_activity.log; \
	  cp $(DROP_OUT)/status $(DROP_FAULTS)/garbled/
	$(call expect_failure,check-drop-data,$(DROP_FAULTS)/garbled.log,$(MAKE) --no-print-directory -f Makefile drop-verdict DROP_OUT=$(DROP_FAULTS)/garbled,a result line does not parse)
	$(call expect_failure,check-drop-data,$(DROP_FAULTS)/short_time.log,$(MAKE) --no-print-directory -f Makefile check-drop-data DROP_OUT=$(DROP_FAULTS)/short_time DROP_TIMEOUT=20,timed out)
	$(call expect_failure,check-drop-data,$(DROP_FAULTS)/no_spef.log,$(MAKE) --no-print-directory -f Makefile check-drop-data DROP_OUT=$(DROP_FAULTS)/no_spef DROP_SPEF=$(DROP_FAULTS)/absent.spef,no file at $(DROP_FAULTS)/absent.spef)
	@$(PYTHON) tests/cases/ir_strap_fault.py $(DROP_DEF) $(DROP_FAULTS)/no_straps.def
	$(call expect_failure,check-drop-data,$(DROP_FAULTS)/no_straps.log,$(MAKE) --no-print-directory -f Makefile check-drop-data DROP_OUT=$(DROP_FAULTS)/no_straps DROP_DEF=$(DROP_FAULTS)/no_straps.def,VDD has no M9 strap among its pins)
	@rm -f $(DROP_FAULTS)/no_straps.def

# the verdict alone, on the log of an earlier run
.PHONY: drop-verdict
drop-verdict:
	$(call drop_verdict,$(DROP_OUT))
