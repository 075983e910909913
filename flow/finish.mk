# ============================================================================
# finish.mk : fill, final report and GDS settings
# ============================================================================

export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_post.tcl
export GDS_ALLOW_EMPTY      = fake.*
export SKIP_REPORT_METRICS ?= 0
