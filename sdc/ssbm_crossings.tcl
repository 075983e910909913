# ============================================================================
# ssbm_crossings.tcl : clock-domain crossings and asynchronous inputs
# ============================================================================

# ----------------------------------------------------------------------------
# Sample FIFO
# ----------------------------------------------------------------------------

# The pointers cross in Gray code through two-flop synchronizers. One core
# period bounds the skew between their bits, so a synchronized pointer is
# never more than one step away from a value that it held.
set write_sync [get_pins u_fifo.g_wr_sync*.u_sync.stage*0*/D]
set read_sync  [get_pins u_fifo.g_rd_sync*.u_sync.stage*0*/D]
set_max_delay $ssbm_core_period -ignore_clock_latency -from [get_clocks clk_rx] -to $write_sync
# Same bound on the read pointer into clk_rx
set_max_delay $ssbm_core_period -ignore_clock_latency -from [get_clocks clk_core] -to $read_sync
# The write pointer synchronizer samples asynchronously, with no hold relation
set_false_path -hold -from [get_clocks clk_rx] -to $write_sync
# As above, for the read pointer
set_false_path -hold -from [get_clocks clk_core] -to $read_sync

# A word is read only after the synchronized write pointer has passed it,
# at least two core edges after it was written. One core period keeps the
# word settled before that. The bound names the core clock, so that the
# scan paths out of the words keep their own timing.
set fifo_words [get_cells u_fifo.words*]
set_max_delay $ssbm_core_period -ignore_clock_latency -from $fifo_words -to [get_clocks clk_core]
# The stored words hold still while the core reads them
set_false_path -hold -from $fifo_words -to [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Status snapshot
# ----------------------------------------------------------------------------

# The core requests a snapshot by a toggle, which crosses into clk_rx
# through a two-flop synchronizer, within one core period
set request_sync [get_pins u_ingress.u_sync_snap_req.stage*0*/D]
set_max_delay $ssbm_core_period -ignore_clock_latency -from [get_clocks clk_core] -to $request_sync
# The request toggle is sampled asynchronously
set_false_path -hold -from [get_clocks clk_core] -to $request_sync

# The acknowledge toggle crosses back into clk_core through the report's
# two-flop synchronizer, within one core period
set acknowledge_sync [get_pins u_report.u_ack_sync.stage*0*/D]
set_max_delay $ssbm_core_period -ignore_clock_latency -from [get_clocks clk_rx] -to $acknowledge_sync
# The acknowledge toggle is sampled asynchronously
set_false_path -hold -from [get_clocks clk_rx] -to $acknowledge_sync

# The held counts change on the edge of the acknowledge toggle and are read
# only after the core has synchronized that toggle, two core edges later
set held_counts [get_cells {u_ingress.snap_received* u_ingress.snap_dropped*}]
set_max_delay $ssbm_core_period -ignore_clock_latency -from $held_counts -to [get_clocks clk_core]
# The held counts stay still while the core reads them
set_false_path -hold -from $held_counts -to [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The flow times the raw resets as the tester's shift-mode inputs instead,
# so that repair pads their removal at the synchronizers
if {$ssbm_mode eq "func"} {
  set reset_ports [get_ports {rst_core_n rst_rx_n}]
  set reset_pins  [get_pins {u_rst_*.u_first/RESETN u_rst_*.u_second/SETN}]

  # Both raw resets are asynchronous and reach only the reset synchronizers,
  # which release on their own clock. One core period bounds the wire, so a
  # release reaches both flops of a synchronizer in the same cycle.
  set_max_delay $ssbm_core_period -ignore_clock_latency -from $reset_ports -to $reset_pins
  # No hold or removal relation exists with a raw reset (bounded above)
  set_false_path -hold -from $reset_ports -to $reset_pins
}

# ----------------------------------------------------------------------------
# scan_en into the OCCs
# ----------------------------------------------------------------------------

if {$ssbm_mode in {shift flow}} {
  set core_sync [get_pins u_occ_core.u_sync_scan_en.stage*0*/D]
  set rx_sync   [get_pins u_occ_rx.u_sync_scan_en.stage*0*/D]

  # scan_en reaches each OCC's three-flop synchronizer, clocked by the
  # ungated functional clock. The tester's 4 ns on clk_shift comes first, and
  # one period of the OCC's clock is left for the wire.
  set_max_delay [expr {4000 + $ssbm_core_period}] -ignore_clock_latency -from [get_ports scan_en] -to $core_sync
  # As above, for the rx OCC, whose clock period is 2034.5 ps
  set_max_delay 6034.5 -ignore_clock_latency -from [get_ports scan_en] -to $rx_sync
  # Asynchronous capture by the synchronizers has no hold relation
  set_false_path -hold -from [get_ports scan_en] -to [concat $core_sync $rx_sync]
}
