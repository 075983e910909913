# ============================================================================
# floorplan_plan.tcl : macro positions from the data flow
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# Macros are found by their master and the hierarchy of their unit. The
# returned list is sorted by instance name, so the plan does not depend on
# the order of the netlist.
proc ssbm_find_macros { block prefix {master ""} } {
  set found {}
  foreach inst [$block getInsts] {
    set inst_master [$inst getMaster]
    if { [$inst_master getType] != "BLOCK" } {
      continue
    }
    if { [string first $prefix [ssbm_plain_name $inst]] != 0 } {
      continue
    }
    if { $master != "" && [$inst_master getName] != $master } {
      continue
    }
    lappend found $inst
  }
  return [lsort -command ssbm_compare_names $found]
}

proc ssbm_compare_names { a b } {
  return [string compare [$a getName] [$b getName]]
}

proc ssbm_size { inst } {
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr { double([$master getWidth]) / $dbu }] \
    [expr { double([$master getHeight]) / $dbu }]]
}

proc ssbm_expect { insts count what } {
  if { [llength $insts] != $count } {
    error "Floorplan: found [llength $insts] $what macros, expected $count."
  }
}

# Returns {inst x y orientation ...} with x and y the lower-left corner of
# the placed outline in microns. Where the core is just as high as the west
# column, its gaps are no wider than the rows' halo on both sides, so no row
# is left in them.
proc ssbm_macro_plan { block } {
  set dbu  [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set cx0  [expr { double([$core xMin]) / $dbu }]
  set cy0  [expr { double([$core yMin]) / $dbu }]
  set cx1  [expr { double([$core xMax]) / $dbu }]
  set cy1  [expr { double([$core yMax]) / $dbu }]
  set ymid [expr { ($cy0 + $cy1) / 2.0 }]

  set gap        $::env(SSBM_MACRO_GAP)
  set channel    $::env(SSBM_CHANNEL)
  set rf_channel $::env(SSBM_RF_CHANNEL)

  set plan {}

  # --------------------------------------------------------------------------
  # East part: profiles and beam table in two columns facing a channel
  # --------------------------------------------------------------------------

  set profiles [ssbm_find_macros $block u_accum. fakeram7_256x256]
  set beams    [ssbm_find_macros $block u_tracker. fakeram7_256x256]
  ssbm_expect $profiles 4 "profile"
  ssbm_expect $beams 1 "beam table"
  lassign [ssbm_size [lindex $beams 0]] ram_w ram_h

  set east_x [expr { $cx1 - $ram_w }]
  set west_x [expr { $east_x - $channel - $ram_w }]

  # West column, pins east: profiles at the two ends, the beam table in the
  # middle next to the tracker
  lappend plan [lindex $profiles 1] $west_x $cy0 MY
  lappend plan [lindex $beams 0] $west_x [expr { ($cy0 + $cy1 - $ram_h) / 2.0 }] MY
  lappend plan [lindex $profiles 0] $west_x [expr { $cy1 - $ram_h }] MY

  # East column, pins west, report between the two under its pins
  lappend plan [lindex $profiles 2] $east_x [expr { $cy1 - $ram_h }] R0
  lappend plan [lindex $profiles 3] $east_x $cy0 R0

  # --------------------------------------------------------------------------
  # Forward transform on the west edge, above and below the rx pins
  # --------------------------------------------------------------------------

  set fft_long  [ssbm_find_macros $block u_fft. fakeregfile_128x64]
  set fft_short [ssbm_find_macros $block u_fft. fakeregfile_64x64]
  ssbm_expect $fft_long 1 "forward transform 128x64"
  ssbm_expect $fft_short 1 "forward transform 64x64"
  lassign [ssbm_size [lindex $fft_long 0]] rf_w long_h
  lassign [ssbm_size [lindex $fft_short 0]] rf_w short_h

  set west_span [expr { [llength [ssbm_ports $block {rx_* clk_rx rst_rx_n}]] * $::env(SSBM_PIN_PITCH) }]
  set pin_half  [expr { $west_span / 2.0 + $::env(SSBM_PIN_CLEARANCE) }]
  lappend plan [lindex $fft_long 0] $cx0 [expr { $ymid + $pin_half }] MY
  lappend plan [lindex $fft_short 0] $cx0 [expr { $ymid - $pin_half - $short_h }] MY

  # --------------------------------------------------------------------------
  # RE buffer in a column east of the forward transform, pins west
  # --------------------------------------------------------------------------

  set rebuf [ssbm_find_macros $block u_rebuf. fakeregfile_128x64]
  ssbm_expect $rebuf 3 "RE buffer"
  set rebuf_x [expr { $cx0 + $rf_w + $::env(SSBM_FFT_CHANNEL) }]
  set y [expr { $ymid - (3 * $long_h + 2 * $gap) / 2.0 }]
  foreach inst $rebuf {
    lappend plan $inst $rebuf_x $y R0
    set y [expr { $y + $long_h + $gap }]
  }

  # --------------------------------------------------------------------------
  # Lanes: lane 0 on the north edge, lane 1 on the south edge
  # --------------------------------------------------------------------------

  # Along its edge a lane's macros stand as MY, channel, R0 and MY back to
  # back, channel, R0, so every pin faces a channel of the lane's logic.
  set lane 0
  while { 1 } {
    set macros [ssbm_find_macros $block "g_lane\[$lane\].u_lane."]
    if { $macros == {} } {
      break
    }
    ssbm_expect $macros 4 "lane $lane"
    set x $cx0
    set orients {MY R0 MY R0}
    set steps [list [expr { $rf_w + $rf_channel }] $rf_w [expr { $rf_w + $rf_channel }] $rf_w]
    foreach inst $macros orient $orients step $steps {
      lassign [ssbm_size $inst] w h
      if { $lane % 2 == 0 } {
        set y [expr { $cy1 - $h }]
      } else {
        set y $cy0
      }
      lappend plan $inst $x $y $orient
      set x [expr { $x + $step }]
    }
    incr lane
  }
  if { $lane < 1 || $lane > 2 } {
    error "Floorplan: found $lane lanes, expected 1 or 2."
  }

  # Every macro must have a place
  set total 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" } {
      incr total
    }
  }
  if { [llength $plan] / 4 != $total } {
    error "Floorplan: planned [expr { [llength $plan] / 4 }] of $total macros."
  }

  return $plan
}

# Free stretches of the south edge between macros that touch it
proc ssbm_south_spans { block plan } {
  set dbu  [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set cx0  [expr { double([$core xMin]) / $dbu }]
  set cy0  [expr { double([$core yMin]) / $dbu }]
  set cx1  [expr { double([$core xMax]) / $dbu }]

  set taken {}
  foreach {inst x y orient} $plan {
    if { abs($y - $cy0) < 0.01 } {
      lassign [ssbm_size $inst] w h
      lappend taken [list $x [expr { $x + $w }]]
    }
  }
  set spans {}
  set start $cx0
  foreach piece [lsort -real -index 0 $taken] {
    lassign $piece x0 x1
    if { $x0 - $start > 2.0 } {
      lappend spans [list [expr { $start + 1.0 }] [expr { $x0 - 1.0 }]]
    }
    set start [expr { max($start, $x1) }]
  }
  if { $cx1 - $start > 2.0 } {
    lappend spans [list [expr { $start + 1.0 }] [expr { $cx1 - 1.0 }]]
  }
  return $spans
}

# Ports whose names match one of the patterns, in bus order, highest bit
# first
proc ssbm_ports { block patterns } {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return [lsort -command ssbm_compare_ports $names]
}

proc ssbm_compare_ports { a b } {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
  if { $base_a != $base_b } {
    return [string compare $base_a $base_b]
  }
  if { $bit_a == "" || $bit_b == "" } {
    return 0
  }
  return [expr { $bit_b - $bit_a }]
}

# Width of the part west of the 256x256 columns, from the placed macros
proc ssbm_west_part_width { block } {
  set dbu  [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set west [$core xMax]
  foreach inst [ssbm_find_macros $block "" fakeram7_256x256] {
    set west [expr { min($west, [[$inst getBBox] xMin]) }]
  }
  return [expr { double($west - [$core xMin]) / $dbu }]
}

# Height of each lane band, from the core edge to the RE buffer column
proc ssbm_lane_band_height { block } {
  set dbu  [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set top  [$core yMin]
  foreach inst [ssbm_find_macros $block u_rebuf.] {
    set top [expr { max($top, [[$inst getBBox] yMax]) }]
  }
  return [expr { double([$core yMax] - $top) / $dbu }]
}
