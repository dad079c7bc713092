# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set reg_clk_edge [at_mean_arrival reg_clk]

# west edge, axi read channels
set west_inputs [get_ports -filter "direction == input" axi_*]
set west_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$clk_edge -max $west_input_budget $west_inputs
set_input_delay {*}$clk_edge -min 0 $west_inputs
set_output_delay {*}$clk_edge -max $west_output_budget $west_outputs
set_output_delay {*}$clk_edge -min 0 $west_outputs

# east edge, scheduler commands and returns
set east_inputs [get_ports -filter "direction == input" {cmd_* ret_*}]
set east_outputs [get_ports -filter "direction == output" {cmd_* ret_*}]
set_input_delay {*}$clk_edge -max $east_input_budget $east_inputs
set_input_delay {*}$clk_edge -min 0 $east_inputs
set_output_delay {*}$clk_edge -max $east_output_budget $east_outputs
set_output_delay {*}$clk_edge -min 0 $east_outputs

# north edge, register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_error}]
set_input_delay {*}$reg_clk_edge -max 5000 $register_inputs
set_input_delay {*}$reg_clk_edge -min 0 $register_inputs
set_output_delay {*}$reg_clk_edge -max 5000 $register_outputs
set_output_delay {*}$reg_clk_edge -min 0 $register_outputs

# north edge, scan
# Each chain port gets half the period of its chain's clock, which is the 5 ns of shift. Chain 15 is
# on reg_clk. The flow times the chains and scan_en on the functional clocks, which are ten times
# faster than shift, so its constraints set scan_share to 0 and give them the whole period.
if {![info exists scan_share]} {
  set scan_share 0.5
}
set scan_clk_budget [expr {int($clk_period * $scan_share)}]
set scan_reg_clk_budget [expr {int($reg_clk_period * $scan_share)}]
set scan_clk_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_edge -max $scan_clk_budget $scan_clk_inputs
set_input_delay {*}$clk_edge -min 0 $scan_clk_inputs
set_output_delay {*}$clk_edge -max $scan_clk_budget $scan_clk_outputs
set_output_delay {*}$clk_edge -min 0 $scan_clk_outputs
set_input_delay {*}$reg_clk_edge -max $scan_reg_clk_budget [get_ports {scan_in[15]}]
set_input_delay {*}$reg_clk_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_clk_edge -max $scan_reg_clk_budget [get_ports {scan_out[15]}]
set_output_delay {*}$reg_clk_edge -min 0 [get_ports {scan_out[15]}]
