# ============================================================================
# ssbm_fast_func.sdc : func mode of the 1.65 GHz grade
# ============================================================================

set ssbm_core_period 606
source [file join [file dirname [info script]] ssbm_func.tcl]
