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

# Pads in a checkerboard: a lattice of half the bump pitch centred on the
# die, VDD where both lattice indices are even and VSS where both are odd,
# so that each rail's pads stand at the bump pitch. A pad feeds every strap
# of its rail under its footprint, at three points along each strap.
set step    [expr { $pitch / 2.0 }]
set columns [expr { int(floor(($die_w - $pad) / $step)) + 1 }]
set rows    [expr { int(floor(($die_h - $pad) / $step)) + 1 }]
set x_start [expr { ($die_w - ($columns - 1) * $step) / 2.0 }]
set y_start [expr { ($die_h - ($rows - 1) * $step) / 2.0 }]

set toml [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $toml {[power]}
set pads [open $::env(REPORTS_DIR)/bumps.txt w]
puts $pads [format "%-4s %9s %9s" net x_um y_um]
foreach net_name {VDD VSS} parity {0 1} {
  set net    [$block findNet $net_name]
  set straps [m9_straps $net]
  set points {}
  for { set column $parity } { $column < $columns } { incr column 2 } {
    for { set row $parity } { $row < $rows } { incr row 2 } {
      set x [expr { $x_start + $column * $step }]
      set y [expr { $y_start + $row * $step }]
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
