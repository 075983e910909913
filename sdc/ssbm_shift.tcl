# ============================================================================
# ssbm_shift.tcl : scan shift mode, every chain on clk_shift, either grade
# ============================================================================

set ssbm_mode shift
set sdc_dir   [file dirname [info script]]

source [file join $sdc_dir ssbm_clocks.tcl]

# Test mode selects the shift gates and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# The pulse windows stay shut through shift, because scan_en high holds the
# window counters cleared. The timer cannot see that through the
# synchronizers, so each window flop is held at 0, which its inverted output
# carries as 1.
# Checked by assertion window_shut_in_shift (occ_window_check) in bench tb_occ
set_case_analysis 1 [get_pins u_occ_*.window_q*/QN]

source [file join $sdc_dir ssbm_ports.tcl]
source [file join $sdc_dir ssbm_crossings.tcl]
