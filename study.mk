# setup paths of release 1.4 and trial G0 at the 1 GHz grade, one timer session at a time
STUDY          := build/study15
STUDY_CPUS     ?= 0-3
STUDY_RELEASE  ?= build/frozen-1.4
STUDY_TRIAL    ?= build/trial-g0
STUDY_SDC      := constraints/rrob_1g_func.sdc
STUDY_SIGNOFF  := $(STUDY_RELEASE)/signoff-1g
STUDY_LEFS     := $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

# $(1) netlist, $(2) SPEF, $(3) TSV
path_study_timing = NETLIST=$(1) SPEF=$(2) MODE_SDC=$(STUDY_SDC) CORNER=SS DESIGN_NAME=$(DESIGN) \
	  LIB_DIR=$(abspath $(KIT)) THREADS=1 REPORT=$(3) timeout 900 taskset -c $(STUDY_CPUS) \
	  sta -no_init -no_splash -exit scripts/path_study.tcl

# $(1) TSV, $(2) DEF, $(3) report, $(4) title, $(5) further options
path_study_report = timeout 300 taskset -c $(STUDY_CPUS) $(PYTHON) scripts/path_study.py --paths $(1) --def $(2) \
	  $(addprefix --lef ,$(STUDY_LEFS)) --title "$(4)" --out $(3) $(5)

.PHONY: path-study path-study-fault

# The release is timed on the flow's SPEF, as the trial is, and once more on the
# sign-off's own extraction to correlate with the sign-off's report.
path-study:
	$(call run_check,path-study,$(STUDY)/release-1.4.log,$(call path_study_timing,$(STUDY_RELEASE)/$(DESIGN).v,$(STUDY_RELEASE)/$(DESIGN).spef,$(STUDY)/release-1.4.tsv))
	$(call run_check,path-study,$(STUDY)/release-1.4-signoff-rc.log,$(call path_study_timing,$(STUDY_RELEASE)/$(DESIGN).v,$(STUDY_SIGNOFF)/parasitics/SS.spef,$(STUDY)/release-1.4-signoff-rc.tsv))
	$(call run_check,path-study,$(STUDY)/trial-g0.log,$(call path_study_timing,$(STUDY_TRIAL)/$(DESIGN).v,$(STUDY_TRIAL)/$(DESIGN).spef,$(STUDY)/trial-g0.tsv))
	$(call run_check,path-study-report,$(STUDY)/release-1.4-report.log,$(call path_study_report,$(STUDY)/release-1.4.tsv,$(STUDY_RELEASE)/$(DESIGN).def,$(STUDY)/release-1.4.rpt,release 1.4 at 1 GHz$(comma) flow SPEF,--signoff $(STUDY_SIGNOFF)/timing/func/SS/setup.rpt))
	$(call run_check,path-study-report,$(STUDY)/release-1.4-signoff-rc-report.log,$(call path_study_report,$(STUDY)/release-1.4-signoff-rc.tsv,$(STUDY_RELEASE)/$(DESIGN).def,$(STUDY)/release-1.4-signoff-rc.rpt,release 1.4 at 1 GHz$(comma) sign-off SPEF,--signoff $(STUDY_SIGNOFF)/timing/func/SS/setup.rpt))
	$(call run_check,path-study-report,$(STUDY)/trial-g0-report.log,$(call path_study_report,$(STUDY)/trial-g0.tsv,$(STUDY_TRIAL)/$(DESIGN).def,$(STUDY)/trial-g0.rpt,trial G0 at 1 GHz$(comma) flow SPEF))

# the release's TSV with one line cut short, with one path pin renamed to a cell
# that the DEF lacks, and empty, then a timer session without its SPEF
STUDY_FAULTS := $(STUDY)/fault
path-study-fault:
	@test -s $(STUDY)/release-1.4.tsv || { echo "FAIL path-study-fault: no $(STUDY)/release-1.4.tsv, run make path-study"; exit 1; }
	@mkdir -p $(STUDY_FAULTS)
	@awk -F'\t' -v OFS='\t' '!/^#/ && ++rows == 2 { NF = NF - 1 } 1' $(STUDY)/release-1.4.tsv > $(STUDY_FAULTS)/short_line.tsv
	@awk -F'\t' -v OFS='\t' '!/^#/ && ++rows == 2 { sub(/^[^ \/]+\//, "no_such_cell/", $$NF) } 1' $(STUDY)/release-1.4.tsv > $(STUDY_FAULTS)/absent_pin.tsv
	@: > $(STUDY_FAULTS)/empty.tsv
	$(call expect_failure,path-study-report,$(STUDY_FAULTS)/short_line.log,$(call path_study_report,$(STUDY_FAULTS)/short_line.tsv,$(STUDY_RELEASE)/$(DESIGN).def,$(STUDY_FAULTS)/short_line.rpt,short line),fields$(comma) expected 16)
	$(call expect_failure,path-study-report,$(STUDY_FAULTS)/absent_pin.log,$(call path_study_report,$(STUDY_FAULTS)/absent_pin.tsv,$(STUDY_RELEASE)/$(DESIGN).def,$(STUDY_FAULTS)/absent_pin.rpt,absent pin),instance no_such_cell of path pin)
	$(call expect_failure,path-study-report,$(STUDY_FAULTS)/empty.log,$(call path_study_report,$(STUDY_FAULTS)/empty.tsv,$(STUDY_RELEASE)/$(DESIGN).def,$(STUDY_FAULTS)/empty.rpt,empty),is empty)
	$(call expect_failure,path-study,$(STUDY_FAULTS)/no_spef.log,$(call path_study_timing,$(STUDY_RELEASE)/$(DESIGN).v,$(STUDY_FAULTS)/missing.spef,$(STUDY_FAULTS)/no_spef.tsv),no file at $(STUDY_FAULTS)/missing.spef)
