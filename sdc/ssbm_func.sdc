# ============================================================================
# ssbm_func.sdc : func mode of the 1.475 GHz grade
# ============================================================================

set ssbm_core_period 678
source [file join [file dirname [info script]] ssbm_func.tcl]
