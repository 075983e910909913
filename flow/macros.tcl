# ============================================================================
# macros.tcl : macro placement, keep-outs and pin-side halos
# ============================================================================

source $::env(FLOW_DIR)/floorplan_plan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set plan  [ssbm_macro_plan $block]

# Pin edges on M3 tracks
# The router reaches a macro's M4 pins from M3 below. Where an M3 track
# runs inside the pin column, the via's M4 enclosure reaches the macro's own
# M4 supply pins 48 nm in from the edge, which left hundreds of shorts and
# spacing faults along the RE buffer column. The pin edge is therefore put
# on an M3 track, moving the macro by less than one track pitch towards its
# pin side, which keeps back-to-back macros apart and edge macros inside the
# core.
set core     [$block getCoreArea]
set tracks   [$block findTrackGrid [[$block getTech] findLayer M3]]
lassign [$tracks getGridPatternX 0] m3_origin m3_count m3_step
set m3_origin [expr { double($m3_origin) / $dbu }]
set m3_step   [expr { double($m3_step) / $dbu }]
set core_x0   [expr { double([$core xMin]) / $dbu }]
set core_x1   [expr { double([$core xMax]) / $dbu }]

proc snap_pin_edge { inst x orient } {
  upvar m3_origin origin m3_step step core_x0 x0 core_x1 x1
  set width [lindex [ssbm_size $inst] 0]
  set edge  [expr { $orient == "R0" ? $x : $x + $width }]
  set low   [expr { $origin + floor(($edge - $origin) / $step) * $step }]
  set high  [expr { $low + $step }]
  set order [expr { $orient == "R0" ? [list $low $high] : [list $high $low] }]
  foreach candidate $order {
    set moved [expr { $x + $candidate - $edge }]
    if { $moved >= $x0 - 1e-6 && $moved + $width <= $x1 + 1e-6 } {
      return [expr { round($moved * 1000) / 1000.0 }]
    }
  }
  error "Macros: no M3 track for the pin edge of [ssbm_plain_name $inst] inside the core."
}

# Placement
# place_macro puts the pins on M4 tracks and may round a macro on the north
# edge up past the core. Such a macro goes down by one track.
set track [expr { double([[[$block getTech] findLayer M4] getPitch]) / $dbu }]
foreach {inst x y orient} $plan {
  set x [snap_pin_edge $inst $x $orient]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  if { [[$inst getBBox] yMax] > [$core yMax] } {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x [expr { $y - $track }]] \
      -orientation $orient
  }
  $inst setPlacementStatus FIRM
}

# Hold buffers at the pins
# Every fakeram pin is on the macro's left edge before mirroring, and each
# input needs room for several hold buffers. A soft blockage along the pin
# edge keeps global placement out of it, and the hold buffers added after
# the clock tree are legalized into it.
set band $::env(SSBM_PIN_KEEPOUT)
set cx0     [expr { double([$core xMin]) / $dbu }]
set cx1     [expr { double([$core xMax]) / $dbu }]
foreach {inst x y orient} $plan {
  set box [$inst getBBox]
  set x0  [expr { double([$box xMin]) / $dbu }]
  set y0  [expr { double([$box yMin]) / $dbu }]
  set x1  [expr { double([$box xMax]) / $dbu }]
  set y1  [expr { double([$box yMax]) / $dbu }]
  if { $orient == "R0" } {
    set region [list [expr { max($cx0, $x0 - $band) }] $y0 $x0 $y1]
  } else {
    set region [list $x1 $y0 [expr { min($cx1, $x1 + $band) }] $y1]
  }
  if { [lindex $region 2] - [lindex $region 0] > 0.1 } {
    create_blockage -region $region -soft
  }
}

puts "Macros: placed [expr { [llength $plan] / 4 }] by plan"
