# ============================================================================
# spare_cells.tcl : tied-off spare gates and scan flops
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# Every group holds one cell of each kind, in this order from west to east
set ::ssbm_spare_kinds {
  tie    TIELOx1_ASAP7_75t_L
  inv    INVx2_ASAP7_75t_L
  buf    BUFx2_ASAP7_75t_L
  nand2  NAND2x1_ASAP7_75t_L
  nor2   NOR2x1_ASAP7_75t_L
  ao22   AO22x1_ASAP7_75t_L
  oai22  OAI22x1_ASAP7_75t_L
  flop   SDFHx1_ASAP7_75t_L
}

# Distance from any core point to the nearest spare of each kind, in um
set ::ssbm_spare_reach 30.0
set ::ssbm_spare_limit 35.0

# The rx registers (ingress and the FIFO's write side) lie by the rx pins
# at the middle of the west edge, on both sides of the RE buffer column.
# Their region runs from the west edge to this far east of that column, and
# this far above and below the rx pins.
set ::ssbm_spare_rx_east   30.0
set ::ssbm_spare_rx_margin 12.0

# Groups stand on a grid whose pitch is the reach over the square root of
# two, so that an open stretch of core is within half the reach of a group
# and the other half is left for groups moved off the macros
proc ssbm_spare_grid { core_width core_height } {
  set pitch [expr { $::ssbm_spare_reach / sqrt(2.0) }]
  return [list [expr { int(ceil($core_width / $pitch)) }] [expr { int(ceil($core_height / $pitch)) }]]
}

proc ssbm_spare_area { core_width core_height } {
  set db  [ord::get_db]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set group 0.0
  foreach {kind name} $::ssbm_spare_kinds {
    set master [$db findMaster $name]
    set group [expr { $group + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
  lassign [ssbm_spare_grid $core_width $core_height] columns rows
  return [expr { $columns * $rows * $group }]
}

# Only the power grid hook places the spares
if { ![info exists ::ssbm_place_spares] || !$::ssbm_place_spares } {
  return
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# ----------------------------------------------------------------------------
# Free stretches of the rows
# ----------------------------------------------------------------------------

# Rows by their y, each with its occupied spans in DBU: macros have no rows
# under them or their halo, so taps, end caps and the pin keep-outs are what
# the groups must avoid
set rows     [dict create]
set row_data [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y   [$box yMin]
  dict lappend rows $y $row
  dict set row_data $row [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken [dict create]
foreach row [dict keys $row_data] {
  dict set taken $row {}
}

proc spare_block_span { y0 y1 x0 x1 } {
  upvar rows rows row_data row_data taken taken
  dict for {y pieces} $rows {
    foreach row $pieces {
      lassign [dict get $row_data $row] rx0 rx1 orient site ry1
      if { $y0 < $ry1 && $y < $y1 && $x0 < $rx1 && $rx0 < $x1 } {
        dict lappend taken $row [list $x0 $x1]
      }
    }
  }
}

foreach inst [$block getInsts] {
  if { ![$inst isPlaced] || [[$inst getMaster] getType] == "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  if { [dict exists $rows [$box yMin]] && [$box dy] == $row_height } {
    foreach row [dict get $rows [$box yMin]] {
      lassign [dict get $row_data $row] rx0 rx1
      if { [$box xMin] < $rx1 && $rx0 < [$box xMax] } {
        dict lappend taken $row [list [$box xMin] [$box xMax]]
      }
    }
  } else {
    spare_block_span [$box yMin] [$box yMax] [$box xMin] [$box xMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  spare_block_span [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------

set masters [dict create]
set width 0
foreach {kind name} $::ssbm_spare_kinds {
  set master [$db findMaster $name]
  if { $master == "NULL" } {
    error "Spares: master $name not found."
  }
  dict set masters $kind $master
  incr width [$master getWidth]
}
set height [[dict get $masters tie] getHeight]

set core_w [expr { double($core_x1 - $core_x0) / $dbu }]
set core_h [expr { double($core_y1 - $core_y0) / $dbu }]
lassign [ssbm_spare_grid $core_w $core_h] columns row_count
set step_x [expr { double($core_x1 - $core_x0) / $columns }]
set step_y [expr { double($core_y1 - $core_y0) / $row_count }]

# Best spot for a group centred on x y: the row and site-aligned x whose
# group centre is nearest, rows taken in order of their distance
proc spare_spot { x y } {
  upvar rows rows row_data row_data taken taken width width height height
  set order [lsort -real -index 1 [lmap row_y [dict keys $rows] \
    {list $row_y [expr { abs($row_y + $height / 2.0 - $y) }]}]]
  set best {}
  set best_distance 1e30
  foreach entry $order {
    lassign $entry row_y dy
    if { $dy >= $best_distance } {
      break
    }
    foreach row [dict get $rows $row_y] {
      lassign [dict get $row_data $row] rx0 rx1 orient site
      set start $rx0
      foreach span [concat [lsort -integer -index 0 [dict get $taken $row]] [list [list $rx1 $rx1]]] {
        lassign $span s0 s1
        if { $s0 - $start >= $width } {
          set left [expr { min(max($x - $width / 2.0, $start), $s0 - $width) }]
          set left [expr { $rx0 + int(round(($left - $rx0) / $site)) * $site }]
          if { $left < $start } {
            incr left $site
          }
          if { $left + $width > $s0 } {
            incr left -$site
          }
          if { $left >= $start && $left + $width <= $s0 } {
            set distance [expr { hypot($left + $width / 2.0 - $x, $dy) }]
            if { $distance < $best_distance } {
              set best_distance $distance
              set best [list $row $left $row_y $orient]
            }
          }
        }
        set start [expr { max($start, $s1) }]
      }
    }
  }
  return $best
}

# rx region in um, from the RE buffer macros and the rx pins
set rx_x0 [expr { double($core_x0) / $dbu }]
set rx_x1 $rx_x0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" && [string match u_rebuf.* [ssbm_plain_name $inst]] } {
    set rx_x1 [expr { max($rx_x1, double([[$inst getBBox] xMax]) / $dbu) }]
  }
}
set rx_x1 [expr { $rx_x1 + $::ssbm_spare_rx_east }]
set pin_ys {}
foreach bterm [$block getBTerms] {
  if { [regexp {^(rx_|clk_rx$|rst_rx_n$)} [$bterm getName]] } {
    set box [$bterm getBBox]
    lappend pin_ys [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  }
}
if { $rx_x1 - $rx_x0 <= $::ssbm_spare_rx_east || $pin_ys == {} } {
  error "Spares: no RE buffer macro or rx pin to place the rx region by."
}
set rx_y0 [expr { [::tcl::mathfunc::min {*}$pin_ys] - $::ssbm_spare_rx_margin }]
set rx_y1 [expr { [::tcl::mathfunc::max {*}$pin_ys] + $::ssbm_spare_rx_margin }]
set ::ssbm_spare_rx_region [lmap value [list $rx_x0 $rx_y0 $rx_x1 $rx_y1] {format %.1f $value}]
proc spare_in_rx { x y } {
  upvar rx_x0 x0 rx_y0 y0 rx_x1 x1 rx_y1 y1
  return [expr { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 }]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set scan_en [[$block findBTerm scan_en] getNet]
set clocks  [dict create]
foreach {domain occ} {core u_occ_core rx u_occ_rx} {
  set merge [$block findInst "$occ.u_merge"]
  if { $merge == "NULL" } {
    error "Spares: no merge gate $occ.u_merge."
  }
  dict set clocks $domain [[$merge findITerm Y] getNet]
}

set placed   [dict create]
set moved    0.0
set rx_sites 0
for { set row 0 } { $row < $row_count } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    set x [expr { $core_x0 + ($column + 0.5) * $step_x }]
    set y [expr { $core_y0 + ($row + 0.5) * $step_y }]
    set spot [spare_spot $x $y]
    if { $spot == {} } {
      error [format "Spares: no free row spot for the group at %.2f %.2f um." \
        [expr { $x / $dbu }] [expr { $y / $dbu }]]
    }
    lassign $spot row_id left bottom orient
    dict lappend taken $row_id [list $left [expr { $left + $width }]]
    set moved [expr { max($moved, hypot($left + $width / 2.0 - $x, $bottom + $height / 2.0 - $y) / $dbu) }]

    set domain [expr { [spare_in_rx [expr { $x / $dbu }] [expr { $y / $dbu }]] ? "rx" : "core" }]
    if { $domain == "rx" } {
      incr rx_sites
    }
    # The tie net is named apart from its tie cell, because the scan shift
    # simulator rejects a wire and an instance of the same name
    set site "${column}_${row}"
    set tie_net [odb::dbNet_create $block "spare_low_$site"]
    foreach {kind name} $::ssbm_spare_kinds {
      set label [expr { $kind == "flop" ? "flop_$domain" : $kind }]
      set inst [odb::dbInst_create $block [dict get $masters $kind] "spare_${label}_$site"]
      $inst setOrient $orient
      $inst setLocation $left $bottom
      $inst setPlacementStatus FIRM
      incr left [[dict get $masters $kind] getWidth]
      # The tree builder stops on a kept sink (ODB-0370), so the flops stay
      # free. Their FIRM placement and their chain keep them in.
      if { $kind == "flop" } {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm SE] connect $scan_en
        [$inst findITerm CLK] connect [dict get $clocks $domain]
      } else {
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] || ($kind == "tie" && [$iterm isOutputSignal]) } {
            $iterm connect $tie_net
          }
        }
        $inst setDoNotTouch 1
      }
      set box [$inst getBBox]
      dict lappend placed $label [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
        [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
    }
    $tie_net setDoNotTouch 1
  }
}
global_connect

if { $rx_sites == 0 } {
  error "Spares: no site falls in the rx region {$::ssbm_spare_rx_region}."
}

# ----------------------------------------------------------------------------
# Reach of each kind
# ----------------------------------------------------------------------------

# Core points on a 5 um grid outside the macros. Core flops are measured
# outside the rx region, rx flops inside it, and the flops of both domains
# together over the whole core.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set box [$inst getBBox]
    lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      {expr { double($value) / $dbu }}]
  }
}
dict set placed flop [concat [dict get $placed flop_core] [dict get $placed flop_rx]]
set farthest [dict create]
dict for {label spots} $placed {
  dict set farthest $label 0.0
}
set points 0
for { set px [expr { double($core_x0) / $dbu }] } { $px <= double($core_x1) / $dbu } { set px [expr { $px + 5.0 }] } {
  for { set py [expr { double($core_y0) / $dbu }] } { $py <= double($core_y1) / $dbu } { set py [expr { $py + 5.0 }] } {
    set inside 0
    foreach box $macros {
      lassign $box x0 y0 x1 y1
      if { $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1 } {
        set inside 1
        break
      }
    }
    if { $inside } {
      continue
    }
    incr points
    set in_rx [spare_in_rx $px $py]
    dict for {label spots} $placed {
      if { ($label == "flop_rx" && !$in_rx) || ($label == "flop_core" && $in_rx) } {
        continue
      }
      set nearest 1e30
      foreach spot $spots {
        lassign $spot sx sy
        set nearest [expr { min($nearest, hypot($sx - $px, $sy - $py)) }]
      }
      if { $nearest > [dict get $farthest $label] } {
        dict set farthest $label $nearest
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set total_cells 0
set total_area  0.0
set report [open $::env(REPORTS_DIR)/spare_cells.rpt w]
puts $report [format "Spare cells: %d sites, %d columns x %d rows at %.2f x %.2f um, %d in the rx region" \
  [expr { $columns * $row_count }] $columns $row_count [expr { $step_x / $dbu }] [expr { $step_y / $dbu }] $rx_sites]
puts $report [format "rx region %s um, %d core points sampled every 5 um, largest move off the grid %.2f um" \
  $::ssbm_spare_rx_region $points $moved]
puts $report ""
puts $report [format "%-10s %-22s %6s %10s %12s" kind master cells area_um2 farthest_um]
set failed {}
foreach label {tie inv buf nand2 nor2 ao22 oai22 flop flop_core flop_rx} {
  set kind   [expr { [string match flop* $label] ? "flop" : $label }]
  set master [dict get $masters $kind]
  set count  [llength [dict get $placed $label]]
  set area   [expr { $count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set far    [dict get $farthest $label]
  puts $report [format "%-10s %-22s %6d %10.3f %12.2f" $label [$master getName] $count $area $far]
  if { $label != "tie" && $far > $::ssbm_spare_limit } {
    lappend failed [format "%s %.2f um" $label $far]
  }
  if { $label != "flop" } {
    incr total_cells $count
    set total_area [expr { $total_area + $area }]
  }
}
puts $report [format "%-10s %-22s %6d %10.3f" total "" $total_cells $total_area]
close $report
puts [format "Spares: %d cells in %d groups, %.3f um2, %d rx flops" $total_cells \
  [expr { $columns * $row_count }] $total_area $rx_sites]

if { abs($total_area - [ssbm_spare_area $core_w $core_h]) > 1e-6 } {
  error "Spares: placed area $total_area um2 differs from ssbm_spare_area."
}
if { $failed != {} } {
  error "Spares: farther than $::ssbm_spare_limit um from a core point: [join $failed {, }]."
}
