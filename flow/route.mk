# ============================================================================
# route.mk : routing settings
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_post.tcl

# The kit has no antenna rules, so these rounds find nothing to mend unless
# the rules change
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

export DETAILED_ROUTE_END_ITERATION = 64
