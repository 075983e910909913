# ============================================================================
# ci_checks.tcl : counts and slack of the routed layout for CI
# ============================================================================

# Reads the routed database of the flow and writes one figure a line to
# CHECKS_FILE. The constraint warnings and unconstrained endpoints come from
# a session of their own, whose output is counted.

set results $::env(RESULTS_DIR)
set libs    $::env(PLATFORM_DIR)/lib/NLDM

proc read_corners { } {
  global libs
  define_corners slow fast
  foreach corner {slow fast} suffix {SS FF} {
    foreach vt {LVT SLVT} {
      foreach file [lsort [glob $libs/asap7sc7p5t_*_${vt}_${suffix}_nldm_*.lib*]] {
        if { ![string match *FAKE* $file] } {
          read_liberty -corner $corner $file
        }
      }
    }
    foreach name {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} {
      read_liberty -corner $corner $libs/$name.lib
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints, in a session of their own
# ----------------------------------------------------------------------------

if { [info exists ::env(CI_CONSTRAINTS)] } {
  read_corners
  read_db $results/5_route.odb
  set ::clock_tree_built 1
  read_sdc $::env(SSBM_FLOW_SDC)
  check_setup -verbose -unconstrained_endpoints
  exit
}

set ::env(CI_CONSTRAINTS) 1
catch { exec [info nameofexecutable] -no_init -no_splash -exit [info script] 2>@1 } output
unset ::env(CI_CONSTRAINTS)
set unmatched 0
set unconstrained -1
foreach line [split $output \n] {
  if { [regexp {STA-\d+\].*(not found|list is empty|matches no|does nothing)} $line] } {
    incr unmatched
  }
  if { [regexp {There (?:are|is) (\d+) unconstrained endpoint} $line -> count] } {
    set unconstrained $count
  }
}
if { $unconstrained < 0 } {
  set unconstrained [expr { [string match "*unconstrained*" $output] ? 1 : 0 }]
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

read_corners
read_db $results/5_route.odb
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[$block getTech] getManufacturingGrid]

# Macros: orientation, grid, inside the core, no overlap
set macros [lmap inst [$block getInsts] {expr { [[$inst getMaster] getType] == "BLOCK" ? $inst : [continue] }}]
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if { [lsearch -exact {R0 MY} [$inst getOrient]] < 0 || $x % $grid || $y % $grid
       || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    incr illegal
    continue
  }
  foreach other $macros {
    set q [$other getBBox]
    if { $other != $inst && [$box xMin] < [$q xMax] && [$q xMin] < [$box xMax]
         && [$box yMin] < [$q yMax] && [$q yMin] < [$box yMax] } {
      incr illegal
      break
    }
  }
}

# Supply pins of every instance on a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      incr unconnected
    }
  }
}

# Signal nets with two or more pins and no wire
set unrouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [lsearch {POWER GROUND} [$net getSigType]] >= 0 } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] == "NULL" } {
    incr unrouted
  }
}

# Violations left by the router
set violations 0
set drc $::env(REPORTS_DIR)/5_route_drc.rpt
if { [file readable $drc] } {
  set channel [open $drc]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

# Slack with extracted parasitics, in ns
set ::clock_tree_built 1
read_sdc $::env(SSBM_FLOW_SDC)
source $::env(FLOW_DIR)/wire_rc.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(CHECKS_FILE).spef
read_spef $::env(CHECKS_FILE).spef
set setup 1e9
set hold  1e9
foreach corner {slow fast} {
  set setup [expr { min($setup, [worst_slack -max -corner $corner]) }]
  set hold  [expr { min($hold, [worst_slack -min -corner $corner]) }]
}

set channel [open $::env(CHECKS_FILE) w]
puts $channel [format "%-24s %d" unconstrained_endpoints $unconstrained]
puts $channel [format "%-24s %d" unmatched_constraints $unmatched]
puts $channel [format "%-24s %d" illegal_macros $illegal]
puts $channel [format "%-24s %d" unconnected_supplies $unconnected]
puts $channel [format "%-24s %d" unrouted_nets $unrouted]
puts $channel [format "%-24s %d" router_drc $violations]
puts $channel [format "%-24s %.3f" setup_wns_ns [expr { $setup / 1000.0 }]]
puts $channel [format "%-24s %.3f" hold_wns_ns [expr { $hold / 1000.0 }]]
close $channel
