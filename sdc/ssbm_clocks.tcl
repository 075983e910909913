# ============================================================================
# ssbm_clocks.tcl : clocks, uncertainty and derates of every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Each clock is created on its own port and keeps its name through its OCC.
# The core period is the grade's, set by the file that sources this one.
create_clock -name clk_core  -period $ssbm_core_period [get_ports clk_core]
create_clock -name clk_rx    -period 2034.5 [get_ports clk_rx]
create_clock -name clk_shift -period 10000  [get_ports clk_shift]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 20  [get_clocks clk_core]
set_clock_uncertainty -setup 60  [get_clocks clk_rx]
set_clock_uncertainty -setup 300 [get_clocks clk_shift]
set_clock_uncertainty -hold  8   [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they take twice the derate
set macro_cells [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late  -cell_delay 1.10 $macro_cells
