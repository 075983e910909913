# ============================================================================
# pins.tcl : ports on their edges, in bus order
# ============================================================================

source $::env(FLOW_DIR)/floorplan_plan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr { double([$die xMax]) / $dbu }]
set die_h [expr { double([$die yMax]) / $dbu }]
set core  [$block getCoreArea]
set ymid  [expr { double([$core yMin] + [$core yMax]) / 2 / $dbu }]
set pitch $::env(SSBM_PIN_PITCH)

# M4 and M5 tracks share offset and pitch
proc on_track { value } {
  return [expr { 0.012 + round(($value - 0.012) / 0.048) * 0.048 }]
}

# West and east ports run on M4 from the middle of the edge, south ports on
# M5 through the free stretches between the macros on that edge.
proc place_column { names x ymid } {
  set pitch $::env(SSBM_PIN_PITCH)
  set y [expr { $ymid + ([llength $names] - 1) * $pitch / 2.0 }]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x [on_track $y]] \
      -pin_size {0.192 0.024} -force_to_die_boundary
    set y [expr { $y - $pitch }]
  }
}

proc place_row { names spans } {
  set pitch $::env(SSBM_PIN_PITCH)
  set queue $names
  foreach span $spans {
    lassign $span x0 x1
    set x [expr { $x0 + $pitch }]
    while { $queue != {} && $x <= $x1 - $pitch } {
      place_pin -pin_name [lindex $queue 0] -layer M5 -location [list [on_track $x] 0.096] \
        -pin_size {0.024 0.192} -force_to_die_boundary
      set queue [lrange $queue 1 end]
      set x [expr { $x + $pitch }]
    }
  }
  if { $queue != {} } {
    error "Pins: [llength $queue] south ports found no room."
  }
}

# ----------------------------------------------------------------------------
# West: samples, tags, rx clock and reset
# ----------------------------------------------------------------------------

set data [ssbm_ports $block rx_data*]
set west [concat [lrange $data 0 31] [ssbm_ports $block rx_tag*] \
  clk_rx rst_rx_n rx_valid [lrange $data 32 end]]
place_column $west 0.096 $ymid

# ----------------------------------------------------------------------------
# East: report stream, between the two east macros
# ----------------------------------------------------------------------------

set data [ssbm_ports $block rpt_tdata*]
set east [concat [lrange $data 0 31] rpt_tvalid rpt_tlast rpt_tready [lrange $data 32 end]]
place_column $east [expr { $die_w - 0.096 }] $ymid

# ----------------------------------------------------------------------------
# South: clocks and test next to the core OCC, then the scan ports
# ----------------------------------------------------------------------------

# The clock group stands in the free stretch nearest the middle of the die,
# as near the middle as the stretch allows, and the core OCC above it. Scan
# ports fill the rest of the stretches from west to east, each chain's input
# beside its output.
set plan  [ssbm_macro_plan $block]
set spans [ssbm_south_spans $block $plan]
set xmid  [expr { $die_w / 2.0 }]
set best  0
set best_distance 1e30
foreach span $spans index [lsearch -all $spans *] {
  lassign $span x0 x1
  set distance [expr { max(0.0, max($x0 - $xmid, $xmid - $x1)) }]
  if { $distance < $best_distance } {
    set best $index
    set best_distance $distance
  }
}
lassign [lindex $spans $best] x0 x1
set clock_group {scan_en test_mode clk_shift clk_core rst_core_n}
set half   [expr { ([llength $clock_group] + 1) * $pitch / 2.0 }]
set middle [expr { min(max($xmid, $x0 + $half + $pitch), $x1 - $half - $pitch) }]
set first  [expr { $middle - $half }]
place_row $clock_group [list [list $first $x1]]
set last [expr { $first + ([llength $clock_group] + 1) * $pitch }]

set scan_spans {}
foreach span $spans index [lsearch -all $spans *] {
  if { $index == $best } {
    lappend scan_spans [list [expr { $x0 }] [expr { $first - $pitch }]] [list $last $x1]
  } else {
    lappend scan_spans $span
  }
}

set scan {}
set count [llength [ssbm_ports $block scan_in*]]
for { set chain 0 } { $chain < $count } { incr chain } {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_row $scan $scan_spans
