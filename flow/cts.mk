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
# The registers' routed spread was 46 ps at the bound of 35 (run
# layout_r32) and 50 ps at 30 (run layout_r33), so the bound stays at 35.
CTS_BUFFERS = BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -buf_list {$(CTS_BUFFERS)} -max_skew 35

# Macros and report output flops are hung this much ahead of the mean
# register latency: the tree itself spreads by about 30 ps, and the skew
# limit is 60 ps
export SSBM_EARLY_MIN_PS = 5
export SSBM_EARLY_MAX_PS = 30

# A macro behind its own clock gate hangs on an upper tap, and its branch
# (buffer, wire and gate) shrinks more than the tree from the slow to the
# fast corner: routed, each gated macro ran 18 to 28 ps further ahead of the
# registers' mean at the fast corner than at the slow one, and 4 ps (slow)
# and 8 ps (fast) further than its tries had estimated (run layout_r33).
# Its tries are timed at both corners, with these buffer sizes, against a
# target for each corner that puts the routed pin inside the registers'
# span at both, and the worse corner counts.
# With ICGx2 gates at 606 ps the routed pins ran 338 to 360 ps at SS against
# registers that ended at 354 ps, and 9 to 21 ps inside the start at FF
# (run layout_r38). Targets 8 ps further ahead gave 319 to 348 ps at SS and
# 4 ps early to 9 ps inside at FF (run layout_r39), so they stand between.
export SSBM_GATE_TARGET_SLOW_PS = -10
export SSBM_GATE_TARGET_FAST_PS = 7
export SSBM_GATE_BUFFERS = BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export SSBM_GATE_REACH_FACTOR = 4

# A gated macro's tap must run ahead of the mean by the slow target
# plus the delay of its branch: the buffer, its wire and the clock gate
# driving the macro's clock pin took 120 to 180 ps at the slow corner
# (run layout_r31)
export SSBM_GATE_DELAY_PS = 110

# Buffer in front of each group of early sinks, report flops per group and
# taps of each tree level tried for each group
export SSBM_EARLY_BUFFER = BUFx12_ASAP7_75t_SL
export SSBM_EARLY_GROUP  = 12
export SSBM_EARLY_TRIES  = 3
export SSBM_EARLY_REACH  = 50
