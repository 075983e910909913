# ============================================================================
# check_clocks.tcl : insertion and skew per tree, mode and corner
# ============================================================================

# Run by OpenROAD without arguments, it times the layout in DEF_FILE with
# SPEF_FILE (or placement estimates without one), and prints one line a
# mode, corner and tree, then the totals.
#
# Each mode's own SDC holds an OCC gate's enable at 1 by case analysis, and
# the timer then passes no edge through the gate. The clocks are therefore
# created here one at a time on their ports with no case analysis, which
# times exactly the gate that the mode opens: clk_core and clk_rx through
# the functional gates in func and capture, clk_shift through the shift
# gates in shift. Sinks are every register and macro clock pin behind each
# OCC's merge gate, so the macros count towards skew.

set script_dir [file normalize [file dirname [info script]]]

set limits {
  insertion_ps 380
  skew_ps      60
  core_budget  250
}

set modes {
  func    {clk_core u_occ_core clk_rx u_occ_rx}
  shift   {clk_shift u_occ_core clk_shift u_occ_rx}
  capture {clk_core u_occ_core clk_rx u_occ_rx}
}

proc plain { inst } {
  return [string map {\\ ""} [$inst getName]]
}

# Register and macro clock pins behind an OCC's merge gate, through clock
# gates, buffers and inverters
proc tree_sinks { block occ } {
  set merge [$block findInst "$occ.u_merge"]
  if { $merge == "NULL" } {
    error "no merge gate $occ.u_merge"
  }
  set sinks {}
  set queue [list [[$merge findITerm Y] getNet]]
  while { $queue != {} } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match ICG* $master] } {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif { [regexp {^(BUF|INV|HB)} $master] } {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        set macro [expr { [[$inst getMaster] getType] == "BLOCK" }]
        lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $macro]
      }
    }
  }
  return $sinks
}

# ----------------------------------------------------------------------------
# One clock at one corner
# ----------------------------------------------------------------------------

# The timer keeps a pin's arrival after its clock is deleted, so every
# clock is timed in a session of its own. The session prints one line a
# tree that the clock reaches.
proc measure { corner clock } {
  set platform $::env(PLATFORM_DIR)
  set libs     $platform/lib/NLDM
  set suffix   [expr { $corner == "slow" ? "SS" : "FF" }]
  foreach vt {LVT SLVT} {
    foreach file [lsort [glob $libs/asap7sc7p5t_*_${vt}_${suffix}_nldm_*.lib*]] {
      if { ![string match *FAKE* $file] } {
        read_liberty $file
      }
    }
  }
  foreach name {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $libs/$name.lib
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    if { ![string match *SRAM* $lef] } {
      read_lef $lef
    }
  }
  foreach name {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$name.lef
  }
  read_def $::env(DEF_FILE)
  source [file join $::script_dir .. flow wire_rc.tcl]
  set block [ord::get_db_block]

  # A port without a clock still carries a data arrival through its OCC
  # gate, and a pin's arrival is the latest of all, so the other clock ports
  # are held at 0
  create_clock -name $clock -period 10000 [get_ports $clock]
  set_propagated_clock [all_clocks]
  foreach other {clk_core clk_rx clk_shift} {
    if { $other != $clock } {
      set_case_analysis 0 [get_ports $other]
    }
  }
  if { [info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) != "" } {
    read_spef $::env(SPEF_FILE)
  } else {
    estimate_parasitics -placement
  }

  # Pin properties need the timing graph, which a search builds
  worst_slack -max

  set occs [dict get {clk_core {u_occ_core} clk_rx {u_occ_rx} clk_shift {u_occ_core u_occ_rx}} $clock]
  foreach occ $occs {
    set latencies {}
    set macro_latencies {}
    foreach sink [tree_sinks $block $occ] {
      lassign $sink name macro
      set latency [get_property [get_pins $name] arrival_max_rise]
      lappend latencies $latency
      if { $macro } {
        lappend macro_latencies $latency
      }
    }
    set macro_range [expr { $macro_latencies == {} ? "none" : [format "%.0f to %.0f" \
      [::tcl::mathfunc::min {*}$macro_latencies] [::tcl::mathfunc::max {*}$macro_latencies]] }]
    puts [format "MEASURED %s %d %.1f %.1f {%s}" $occ [llength $latencies] \
      [::tcl::mathfunc::min {*}$latencies] [::tcl::mathfunc::max {*}$latencies] $macro_range]
  }
}

if { [info exists ::env(CHECK_CORNER)] } {
  measure $::env(CHECK_CORNER) $::env(CHECK_CLOCK)
  puts "DONE"
  exit
}

# ----------------------------------------------------------------------------
# Every clock and corner, then each mode
# ----------------------------------------------------------------------------

set passed 0
set failed 0
if { ![info exists ::env(DEF_FILE)] || ![file readable $::env(DEF_FILE)] } {
  puts "FAIL  clocks  no readable DEF_FILE"
  puts "0 passed, 1 failed"
  exit 1
}
# The sessions run side by side, CHECK_JOBS at a time (default 3), each
# in about 3.5 GB
set jobs [expr { [info exists ::env(CHECK_JOBS)] ? $::env(CHECK_JOBS) : 3 }]
set queue {}
foreach corner {slow fast} {
  foreach clock {clk_core clk_rx clk_shift} {
    lappend queue [list $corner $clock]
  }
}
set measured [dict create]
while { $queue != {} } {
  set running {}
  foreach job [lrange $queue 0 [expr { $jobs - 1 }]] {
    lassign $job corner clock
    set ::env(CHECK_CORNER) $corner
    set ::env(CHECK_CLOCK) $clock
    lappend running [list $corner $clock \
      [open |[list [info nameofexecutable] -no_init -no_splash -exit [info script] 2>@1] r]]
  }
  set queue [lrange $queue $jobs end]
  foreach job $running {
    lassign $job corner clock channel
    set output [read $channel]
    catch { close $channel }
    set done 0
    foreach line [split $output \n] {
      if { [regexp {^MEASURED (\S+) (\d+) (\S+) (\S+) \{(.*)\}$} $line -> occ count low high macro] } {
        dict set measured $corner $clock $occ [list $count $low $high $macro]
      } elseif { $line == "DONE" } {
        set done 1
      }
    }
    if { !$done } {
      puts "FAIL  clocks  $clock at the $corner corner did not finish: [lindex [split [string trim $output] \n] end]"
      incr failed
    }
  }
}
unset ::env(CHECK_CORNER) ::env(CHECK_CLOCK)

foreach corner {slow fast} {
  dict for {mode pairs} $modes {
    foreach {clock occ} $pairs {
      if { ![dict exists $measured $corner $clock $occ] } {
        continue
      }
      lassign [dict get $measured $corner $clock $occ] count low high macro
      set skew [expr { $high - $low }]
      set ok [expr { $high <= [dict get $limits insertion_ps] && $skew <= [dict get $limits skew_ps] }]
      puts [format "%s  %-8s %-5s %-10s %-10s sinks %6d  insertion %5.0f to %5.0f ps  skew %4.0f ps  macros %s ps" \
        [expr { $ok ? "PASS" : "FAIL" }] $mode $corner $clock $occ $count $low $high $skew $macro]
      incr [expr { $ok ? "passed" : "failed" }]
      if { $mode == "func" && $occ == "u_occ_core" } {
        puts [format "NOTE  core tree %.0f ps at most against a budget of %d ps" $high [dict get $limits core_budget]]
      }
    }
  }
}
puts "$passed passed, $failed failed"
exit [expr { $failed > 0 }]
