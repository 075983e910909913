# ============================================================================
# ssbm_ports.tcl : drivers, loads and port budgets by interface
# ============================================================================

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree
# is built
source /opt/signoff/sdc.tcl

if {$ssbm_mode eq "shift"} {

  # --------------------------------------------------------------------------
  # Tester on clk_shift
  # --------------------------------------------------------------------------

  set shift_clock   [at_mean_arrival clk_shift]
  set tester_inputs [all_inputs -no_clocks]
  set_input_delay  {*}$shift_clock -max 4000 $tester_inputs
  set_input_delay  {*}$shift_clock -min 0    $tester_inputs
  set_output_delay {*}$shift_clock -max 4000 [all_outputs]
  set_output_delay {*}$shift_clock -min 0    [all_outputs]

} else {

  # --------------------------------------------------------------------------
  # Sample stream on clk_rx
  # --------------------------------------------------------------------------

  set rx_clock  [at_mean_arrival clk_rx]
  set rx_inputs [get_ports {rx_valid rx_data* rx_tag*}]
  set_input_delay {*}$rx_clock -max 900 $rx_inputs
  set_input_delay {*}$rx_clock -min 80  $rx_inputs

  # --------------------------------------------------------------------------
  # Report stream on clk_core
  # --------------------------------------------------------------------------

  set core_clock     [at_mean_arrival clk_core]
  set report_outputs [get_ports {rpt_tdata* rpt_tvalid rpt_tlast}]
  set_input_delay  {*}$core_clock -max 300 [get_ports rpt_tready]
  set_input_delay  {*}$core_clock -min 0   [get_ports rpt_tready]
  set_output_delay {*}$core_clock -max 340 $report_outputs
  set_output_delay {*}$core_clock -min 0   $report_outputs

  # --------------------------------------------------------------------------
  # Scan ports on clk_shift
  # --------------------------------------------------------------------------

  set shift_clock [at_mean_arrival clk_shift]
  set scan_inputs [get_ports {scan_en scan_in*}]
  set_input_delay  {*}$shift_clock -max 4000 $scan_inputs
  set_input_delay  {*}$shift_clock -min 0    $scan_inputs
  set_output_delay {*}$shift_clock -max 4000 [get_ports scan_out*]
  set_output_delay {*}$shift_clock -min 0    [get_ports scan_out*]
}
