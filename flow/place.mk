# ============================================================================
# place.mk : placement and scan settings
# ============================================================================

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/global_place_post.tcl

export SSBM_SCAN_CHAINS    = 80
export SSBM_SCAN_MAX_FLOPS = 450
