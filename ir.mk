# static drop of a final layout at TT with the write-data trees at a chosen activity,
# run outside the sign-off
IR_DEF             ?= $(FINAL_DEF)
IR_SPEF            ?= $(FLOW)/final/$(DESIGN).spef
IR_DATA_ACTIVITY   ?= 0.445
IR_GLOBAL_ACTIVITY ?=
IR_OUT             ?= build/ir16/$(OUTLINE)
IR_TIMEOUT         ?= 3600
IR_RUN              = OMP_NUM_THREADS=1 timeout $(IR_TIMEOUT) $(PIN) openroad -no_init -no_splash -threads 1 -exit

# $(1) DEF, $(2) SPEF, $(3) output folder
ir_activity = DEF=$(1) SPEF=$(2) OUT_DIR=$(3) LIB_DIR=$(abspath $(KIT)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  IR_DATA_ACTIVITY="$(IR_DATA_ACTIVITY)" IR_GLOBAL_ACTIVITY="$(IR_GLOBAL_ACTIVITY)" \
	  $(IR_RUN) scripts/ir_activity.tcl

# The script prints one RESULT line for each net and activity. A run that ends otherwise
# gets a FAIL line here, whatever its own last line said.
define ir_check
	@mkdir -p $(3)
	@$(call ir_activity,$(1),$(2),$(3)) > $(3)/ir_activity.log 2>&1; status=$$?; \
	results=$$(grep -c '^RESULT ' $(3)/ir_activity.log); \
	expected=$$(( 2 * $(words $(IR_DATA_ACTIVITY)) )); \
	line=$$(grep '^FAIL ir-activity:' $(3)/ir_activity.log | tail -n 1); \
	if [ $$status -eq 124 ]; then line="FAIL ir-activity: timed out, see $(3)/ir_activity.log"; \
	elif [ -z "$$line" ] && [ $$status -ne 0 ]; then line="FAIL ir-activity: ended with status $$status, see $(3)/ir_activity.log"; \
	elif [ -z "$$line" ] && [ $$results -ne $$expected ]; then line="FAIL ir-activity: $$results drops reported, expected $$expected"; fi; \
	grep -E '^(supply|resistances|write-data|global|activity)[ :]' $(3)/ir_activity.log; \
	grep '^RESULT ' $(3)/ir_activity.log; \
	if [ -n "$$line" ]; then echo "$$line"; exit 1; fi
endef

.PHONY: ir-activity ir-activity-fault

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
