# ============================================================================
# cts.mk : clock tree settings
# ============================================================================

export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export CTS_CLUSTER_SIZE       = 24
export CTS_CLUSTER_DIAMETER   = 40

# Macros and report output flops are hung this much ahead of the mean
# register latency: the tree itself spreads by about 30 ps, and the skew
# limit is 60 ps
export SSBM_EARLY_MIN_PS = 5
export SSBM_EARLY_MAX_PS = 30

# Buffer in front of each group of early sinks, report flops per group and
# taps of each tree level tried for each group
export SSBM_EARLY_BUFFER = BUFx12_ASAP7_75t_SL
export SSBM_EARLY_GROUP  = 12
export SSBM_EARLY_TRIES  = 3
export SSBM_EARLY_REACH  = 50
