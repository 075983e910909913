# ============================================================================
# worst_paths.tcl : worst clk_core paths of a layout by unit pair
# ============================================================================

# Run by the router's timer with ODB_FILE, STAGE (placed, cts or routed),
# SDC_FILE, CORE_PERIOD (ps), FLOW_DIR and PLATFORM_DIR. The flow SDC is read
# with its core period replaced, so one database is read at either grade.
# Both corners are loaded and the slow one is reported.

set libs $::env(PLATFORM_DIR)/lib/NLDM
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

# The SDC with the grade's period
set channel [open $::env(SDC_FILE)]
set text [read $channel]
close $channel
if { ![regsub -line {^set ssbm_core_period\s+\S+} $text "set ssbm_core_period $::env(CORE_PERIOD)" text] } {
  error "worst_paths.tcl: no core period in $::env(SDC_FILE)"
}
set graded [file join [file dirname $::env(ODB_FILE)] worst_paths_$::env(CORE_PERIOD).sdc]
set channel [open $graded w]
puts $channel $text
close $channel
set ::clock_tree_built [expr { $::env(STAGE) != "placed" }]
read_sdc $graded
source $::env(FLOW_DIR)/wire_rc.tcl
if { $::env(STAGE) == "routed" } {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $graded.spef
  read_spef $graded.spef
} else {
  estimate_parasitics -placement
}

proc unit { name } {
  set parts [split [string map {\\ ""} $name] .]
  return [join [lrange $parts 0 [expr { min(1, [llength $parts] - 2) }]] .]
}

# The worst path of each pair of units, among the 3,000 worst endpoints
puts [format "Worst clk_core paths at SS, %s, clk_core %s ps" $::env(STAGE) $::env(CORE_PERIOD)]
puts [format "%9s  %-36s %s" slack_ps "start unit -> end unit" "endpoint"]
set seen [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 3000 -endpoint_path_count 1 \
                -from [get_clocks clk_core] -to [get_clocks clk_core]] {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  set key   "[unit $start] -> [unit $end]"
  if { [dict exists $seen $key] } {
    continue
  }
  dict set seen $key 1
  puts [format "%9.1f  %-36s %s" [get_property $path slack] $key $end]
  if { [dict size $seen] >= 12 } {
    break
  }
}
