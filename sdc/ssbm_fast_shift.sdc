# ============================================================================
# ssbm_fast_shift.sdc : shift mode of the 1.65 GHz grade
# ============================================================================

set ssbm_core_period 606
source [file join [file dirname [info script]] ssbm_shift.tcl]
