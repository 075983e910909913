# ============================================================================
# ssbm_flow.sdc : synthesis and layout, all modes at once
# ============================================================================

# test_mode and scan_en are left free, so that both clocks of each OCC reach
# the registers and the timer passes edges through both gates. Read again
# after clock tree synthesis with ::clock_tree_built set.
# The layout is closed at the faster grade's period, so that one netlist
# serves both grades
set ssbm_mode        flow
set ssbm_core_period 606
set sdc_dir          [file dirname [info script]]

source [file join $sdc_dir ssbm_clocks.tcl]
source [file join $sdc_dir ssbm_ports.tcl]
source [file join $sdc_dir ssbm_crossings.tcl]

# ----------------------------------------------------------------------------
# Test against functional clocks
# ----------------------------------------------------------------------------

# The OCC merge never passes the functional and the shift clock together.
# A change of mode leaves the OCC's wait of 20 functional periods between
# the last shift edge and the launch pulse, and at least one shift period
# between the capture pulse and the first shift edge. The bound into
# clk_core is two of its periods: the timer takes no common-path credit
# between two clocks on one tree, which cost these paths about 20 ps against
# the same paths on clk_core alone (run layout_r41), and two periods still
# lie far inside the wait. The other bounds are the capturing clock's period.
# The sign-off's mode constraints never time these paths.
set_max_delay [expr {2 * $ssbm_core_period}] -from [get_clocks clk_shift] -to [get_clocks clk_core]
# As above, for the rx tree
set_max_delay 2034.5 -from [get_clocks clk_shift] -to [get_clocks clk_rx]
# As above, from capture back into shift
set_max_delay 10000 -from [get_clocks {clk_core clk_rx}] -to [get_clocks clk_shift]

# The same pairs have no hold relation either: the shift and the functional
# edges never fall in one window, and each mode SDC times its own clocks
# alone. Hold from clk_shift to clk_shift stays, which the chains need.
set_false_path -hold -from [get_clocks clk_shift] -to [get_clocks {clk_core clk_rx}]
# As above, from the functional clocks into shift
set_false_path -hold -from [get_clocks {clk_core clk_rx}] -to [get_clocks clk_shift]

set scan_inputs [get_ports {scan_en scan_in*}]

# scan_en and scan_in change only while the functional gates are shut, after
# the tester's 4 ns on clk_shift. One functional period then bounds their
# paths into functional registers, as for the OCC synchronizers.
set_max_delay [expr {4000 + $ssbm_core_period}] -from $scan_inputs -to [get_clocks clk_core]
# As above, for the rx registers
set_max_delay 6034.5 -from $scan_inputs -to [get_clocks clk_rx]
# In shift the report outputs are strobed on clk_shift, as the shift SDC
# times them. Here they carry only their functional budget on clk_core, which
# a path launched by clk_shift never meets at the tester.
set_false_path -from [get_clocks clk_shift] -through [get_ports {rpt_tdata* rpt_tvalid rpt_tlast}] -to [get_clocks clk_core]
# scan_out moves only while scan_en is high, so from a functional clock it
# keeps the shift period less the tester's strobe
set_max_delay 6000 -from [get_clocks {clk_core clk_rx}] -to [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Shift budgets
# ----------------------------------------------------------------------------

# In shift every port is driven and strobed by the tester on clk_shift. Its
# budgets are added to the functional ones, so that repair also pads the
# shift mode's short paths (raw resets into the reset synchronizers, rx
# inputs into the ingress registers).
set tester_clock   [at_mean_arrival clk_shift]
set tester_inputs  [get_ports {rst_core_n rst_rx_n test_mode rx_valid rx_data* rx_tag* rpt_tready}]
set tester_outputs [get_ports {rpt_tdata* rpt_tvalid rpt_tlast}]
set_input_delay  {*}$tester_clock -max 4000 -add_delay $tester_inputs
set_input_delay  {*}$tester_clock -min 0    -add_delay $tester_inputs
set_output_delay {*}$tester_clock -max 4000 -add_delay $tester_outputs
set_output_delay {*}$tester_clock -min 0    -add_delay $tester_outputs

# The tester's shift-mode inputs are captured by clk_shift alone, since the
# functional gates are shut while it drives them. Their functional budgets
# above stay as they are.
set_false_path -setup -from [get_clocks clk_shift] -through $tester_inputs -to [get_clocks {clk_core clk_rx}]
