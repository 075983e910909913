# ============================================================================
# ssbm_capture.tcl : at-speed capture through the OCC pulse windows, either grade
# ============================================================================

set ssbm_mode capture
set sdc_dir   [file dirname [info script]]

source [file join $sdc_dir ssbm_clocks.tcl]

# Test mode with the shift gates shut leaves each OCC its launch and
# capture pulses
set_case_analysis 1 [get_ports test_mode]
# scan_en is low from before the window opens until after it closes
set_case_analysis 0 [get_ports scan_en]
# The tester holds both resets released through capture, so reset paths are
# timed in the func and shift modes only
set_case_analysis 1 [get_ports {rst_core_n rst_rx_n}]

source [file join $sdc_dir ssbm_ports.tcl]
source [file join $sdc_dir ssbm_crossings.tcl]

# ----------------------------------------------------------------------------
# Scan inputs outside shift
# ----------------------------------------------------------------------------

# With scan_en held at 0 a chain head's SI pin captures nothing, but the
# Liberty's SI arcs are not conditioned on SE, so the tester's 4 ns on
# clk_shift would be timed into functional registers. One functional period
# after the tester's budget bounds them, as in the flow's own constraints.
set scan_heads [get_ports scan_in*]
set_max_delay [expr {4000 + $ssbm_core_period}] -from $scan_heads -to [get_clocks clk_core]
# As above, for the rx registers
set_max_delay 6034.5 -from $scan_heads -to [get_clocks clk_rx]
# No hold relation while SI captures nothing (bounded above)
set_false_path -hold -from $scan_heads
