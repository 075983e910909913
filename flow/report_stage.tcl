# ============================================================================
# report_stage.tcl : size and timing of a stage, failing paths by unit
# ============================================================================

# Both corners and the flow constraints with their uncertainty and
# derates. STAGE is placed (ideal clocks, placement parasitics), cts
# (propagated clocks, placement parasitics) or routed (extracted). The worst
# setup endpoints are grouped by the unit of their start and end registers,
# which tells the RTL paths that need another stage.

set stage $::env(STAGE)
set libs  $::env(PLATFORM_DIR)/lib/NLDM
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
read_db $::env(ODB_FILE)
set ::clock_tree_built [expr { $stage != "placed" }]
read_sdc $::env(SSBM_FLOW_SDC)
source $::env(FLOW_DIR)/wire_rc.tcl
if { $stage == "routed" } {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(REPORT_FILE).spef
  read_spef $::env(REPORT_FILE).spef
} else {
  estimate_parasitics -placement
}

# Size: cells without taps and fill, their area, and cells and macros over
# the core
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set slvt  0
set area  0.0
set macro_area 0.0
set taps  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $size }]
  } elseif { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    set taps [expr { $taps + ([string match TAPCELL* [$master getName]] ? $size : 0) }]
  } else {
    incr cells
    set area [expr { $area + $size }]
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]

set report [open $::env(REPORT_FILE) w]
puts $report "Layout: $::env(ODB_FILE), $stage"
puts $report [format "cells %d (SLVT %.1f%%), cell area %.0f um2, utilization %.1f%%" $cells \
  [expr { 100.0 * $slvt / max($cells, 1) }] $area [expr { 100 * ($area + $macro_area + $taps) / $core_area }]]
foreach corner {slow fast} {
  puts $report [format "%-5s setup WNS %8.1f ps, TNS %10.0f ps, hold WNS %8.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
foreach clock {clk_core clk_rx clk_shift} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -to [get_clocks $clock] -from [get_clocks $clock]]
  set slack [expr { $paths == {} ? "none" : [format %.1f [get_property [lindex $paths 0] slack]] }]
  puts $report [format "%-10s worst setup slack %8s ps" $clock $slack]
}

# Unit of a pin: the first two levels of its instance's name
proc unit_of { pin } {
  set name [get_full_name [get_property $pin instance]]
  set parts [split [string map {\\ ""} $name] .]
  if { [llength $parts] <= 2 } {
    return [lindex $parts 0]
  }
  return [join [lrange $parts 0 1] .]
}

set groups [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
  -from [get_clocks clk_core] -to [get_clocks clk_core] -slack_max 34]
foreach path $paths {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if { ![dict exists $groups $key] } {
    dict set groups $key [list 0 $slack]
  }
  lassign [dict get $groups $key] count worst
  dict set groups $key [list [expr { $count + 1 }] [expr { min($worst, $slack) }]]
}
puts $report "\nclk_core endpoints within 34 ps (5% of the period) by unit, of the worst 2000"
puts $report [format "%-60s %6s %9s" "start unit -> end unit" count worst_ps]
foreach entry [lsort -real -index 1 [lmap {key value} $groups {list $key [lindex $value 1] [lindex $value 0]}]] {
  lassign $entry key worst count
  puts $report [format "%-60s %6d %9.1f" $key $count $worst]
}
close $report

report_checks -path_delay max -group_path_count 10 -sort_by_slack -corner slow -fields {fanout cap slew} -digits 1 \
  > $::env(REPORT_FILE).paths
report_checks -path_delay min -group_path_count 10 -sort_by_slack -corner fast -fields {fanout cap slew} -digits 1 \
  >> $::env(REPORT_FILE).paths
