# ============================================================================
# bumps.tcl : bump feed points of each rail for grid analysis
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr { double([$die xMax]) / $dbu }]
set die_h [expr { double([$die yMax]) / $dbu }]
set pitch $::env(SSBM_BUMP_PITCH)
set pad   $::env(SSBM_BUMP_SIZE)

# M9 straps of a net as {x0 x1 y0 y1} in microns
proc m9_straps { net } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "M9" } {
        continue
      }
      lappend straps [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box xMax]) / $dbu }] \
        [expr { double([$box yMin]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
    }
  }
  return $straps
}

# Pads in alternating rows: each rail has a lattice at the bump pitch centred
# on the die, VDD's moved a quarter pitch north and VSS's a quarter pitch
# south, so that the rows of the two rails alternate half a pitch apart in the
# same columns. The diagonal checkerboard used before left each rail 45 um
# from two die edges (62 um at the corners, 2.3% and 2.4% drop by sign-off's
# method on r12); the rows leave 32.6 um east and west and 17.9 or 42.9 um
# north and south (2.1% on both rails). A pad feeds every strap of its rail
# under its footprint, at three points along each strap.
set quarter [expr { $pitch / 4.0 }]
set columns [expr { int(floor(($die_w - $pad) / $pitch)) + 1 }]
set rows    [expr { int(floor(($die_h - $pad - 2 * $quarter) / $pitch)) + 1 }]
set x_start [expr { ($die_w - ($columns - 1) * $pitch) / 2.0 }]
set y_centre [expr { ($die_h - ($rows - 1) * $pitch) / 2.0 }]

# The project keeps this file as signoff/ssbm_power.toml, so it carries that
# file's banner
set toml [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $toml "# [string repeat = 76]"
puts $toml "# ssbm_power.toml : supply feed points under the bump pads"
puts $toml "# [string repeat = 76]"
puts $toml ""
puts $toml {[power]}
set pads [open $::env(REPORTS_DIR)/bumps.txt w]
puts $pads [format "%-4s %9s %9s" net x_um y_um]
foreach net_name {VDD VSS} shift [list $quarter [expr { -$quarter }]] {
  set net    [$block findNet $net_name]
  set straps [m9_straps $net]
  set points {}
  for { set column 0 } { $column < $columns } { incr column } {
    for { set row 0 } { $row < $rows } { incr row } {
      set x [expr { $x_start + $column * $pitch }]
      set y [expr { $y_centre + $shift + $row * $pitch }]
      puts $pads [format "%-4s %9.3f %9.3f" $net_name $x $y]
      foreach strap $straps {
        lassign $strap x0 x1 y0 y1
        set centre [expr { ($x0 + $x1) / 2.0 }]
        if { abs($centre - $x) > $pad / 2 } {
          continue
        }
        foreach offset [list [expr { -$pad / 2 + 1.0 }] 0.0 [expr { $pad / 2 - 1.0 }]] {
          set py [expr { $y + $offset }]
          if { $py >= $y0 && $py <= $y1 } {
            lappend points [format {["M9", %.3f, %.3f]} $centre $py]
          }
        }
      }
    }
  }
  if { $points == {} } {
    error "Bumps: no feed point of $net_name lies on an M9 strap."
  }
  puts $toml "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
  puts "Bumps: [llength $points] feed points on $net_name"
}
close $toml
close $pads
set ::ssbm_place_spares 1; source $::env(FLOW_DIR)/spare_cells.tcl
