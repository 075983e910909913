# ============================================================================
# ssbm_fast_shift.sdc : shift mode of the 1.65 GHz grade
# ============================================================================

set ssbm_core_period 606
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir ssbm_shift.tcl]
