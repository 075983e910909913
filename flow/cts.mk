# ============================================================================
# cts.mk : clock tree settings
# ============================================================================

export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The tree builder bounds skew at a tenth of the period (68 ps) unless told
# otherwise, and with 984 clock gates the core tree spread to 66 ps at the
# slow corner (run layout_r23). Routing adds about 25 ps to the tree's own
# skew: with the bound at 35 ps the routed tree came to 61 ps (run
# layout_r25). Clusters of at most 20 sinks within 30 um shorten the leaf
# wires, and the tree's own skew fell from 35 to 33 ps (run layout_r26).
CTS_BUFFERS = BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -buf_list {$(CTS_BUFFERS)} -max_skew 35

# Macros and report output flops are hung this much ahead of the mean
# register latency: the tree itself spreads by about 30 ps, and the skew
# limit is 60 ps
export SSBM_EARLY_MIN_PS = 5
export SSBM_EARLY_MAX_PS = 30

# A macro behind its own clock gate hangs on an upper tap, and the gate's
# delay shrinks more than the tree's from the slow to the fast corner: at
# the window above the beam table ran 13 ps ahead of every register at the
# fast corner and took the core tree's skew to 62 ps (run layout_r22)
export SSBM_GATE_EARLY_MIN_PS = 0
export SSBM_GATE_EARLY_MAX_PS = 15
export SSBM_GATE_REACH_FACTOR = 4

# Buffer in front of each group of early sinks, report flops per group and
# taps of each tree level tried for each group
export SSBM_EARLY_BUFFER = BUFx12_ASAP7_75t_SL
export SSBM_EARLY_GROUP  = 12
export SSBM_EARLY_TRIES  = 3
export SSBM_EARLY_REACH  = 50
