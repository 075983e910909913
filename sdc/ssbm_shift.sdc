# ============================================================================
# ssbm_shift.sdc : shift mode of the 1.475 GHz grade
# ============================================================================

set ssbm_core_period 678
source [file join [file dirname [info script]] ssbm_shift.tcl]
