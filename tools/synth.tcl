set out $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

# libraries: LVT and RVT at SS from the grade's copies, the macro last
foreach flavour {LVT RVT} {
  foreach lib [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $::env(LIB_DIR)/fakeram7_64x256.lib
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/fakeram7_64x256.lef

# DFFHQx4 has no scan twin, and scan and gating cells only come from the RTL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL*}

# registers keep their names and polarity for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# trial sizes, such as NUM_QUEUES=16, leave the RTL as it is
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
  }
}
read_rtl -top $::env(DESIGN_NAME) {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

set synchronizers [lmap cell [get_cells -hierarchical -filter {ref_name =~ rrob_sync* || ref_name =~ rrob_reset_sync*}] {get_full_name $cell}]

synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cells_by_unit.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 -format end > $out/ends.rpt
report_checks > $out/worst.rpt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/$::env(DESIGN_NAME).v

# synchronizer stages by their flat names, which scan leaves out
set stream [open $out/synchronizers.txt w]
foreach instance $synchronizers {
  foreach cell [get_cells -hierarchical $instance/*] {
    if {[string match DFF* [get_property $cell ref_name]]} {
      puts $stream [string map {/ .} [get_full_name $cell]]
    }
  }
}
close $stream
