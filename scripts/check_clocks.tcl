# ============================================================================
# check_clocks.tcl : insertion and skew per tree, mode and corner
# ============================================================================

# Run by OpenROAD without arguments, it times the layout in DEF_FILE with
# SPEF_FILE (or placement estimates without one), and prints one line a
# mode, corner and tree, its insertion by sink group, one line on its gated
# macros, then the totals.
#
# Each mode's own SDC holds an OCC gate's enable at 1 by case analysis, and
# the timer then passes no edge through the gate. The clocks are therefore
# created here one at a time on their ports with no case analysis, which
# times exactly the gate that the mode opens: clk_core and clk_rx through
# the functional gates in func and capture, clk_shift through the shift
# gates in shift. Sinks are every register and macro clock pin behind each
# OCC's merge gate, so the macros count towards skew.
#
# A macro behind a clock gate must arrive between the earliest and the
# latest register of its tree. The flow taps such gates early on the tree
# to make up for the gate's own delay, and this item shows whether the tap
# still does after routing.

set script_dir [file normalize [file dirname [info script]]]

set limits {
  insertion_ps  380
  skew_ps       60
  core_budget   250
  regfile_slew  288
}

set modes {
  func    {clk_core u_occ_core clk_rx u_occ_rx}
  shift   {clk_shift u_occ_core clk_shift u_occ_rx}
  capture {clk_core u_occ_core clk_rx u_occ_rx}
}

proc plain { inst } {
  return [string map {\\ ""} [$inst getName]]
}

# Sink group of a clock gate, from the pins that its gated clock reaches
# through buffers, inverters and later gates
proc gate_group { gate } {
  set loads {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while { $queue != {} } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { $net == "NULL" } {
      continue
    }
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
        lappend loads "$master/[[$iterm getMTerm] getName]"
      }
    }
  }
  if { $loads != {} && [lsearch -all -inline -not -regexp $loads {^fakeram7_256x256/clk$}] == {} } {
    return gates_sram
  }
  if { $loads != {} && [lsearch -all -inline -not -regexp $loads {^fakeregfile_\w+/(wclk|rclk)$}] == {} } {
    return gates_regfile
  }
  return [expr { [string match {clockgate$*} [plain $gate]] ? "gates_bank" : "gates_rtl" }]
}

proc sink_group { inst } {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] getType] == "BLOCK" } {
    return [expr { [string match fakeregfile* $master] ? "regfile" : "sram" }]
  }
  return [expr { [regexp {^(DFF|SDF)} $master] ? "registers" : "other" }]
}

# Register and macro clock pins behind an OCC's merge gate, through clock
# gates, buffers and inverters, each as {pin group gated}. The gates' own
# clock pins come with them.
proc tree_sinks { block occ } {
  set merge [$block findInst "$occ.u_merge"]
  if { $merge == "NULL" } {
    error "no merge gate $occ.u_merge"
  }
  set sinks {}
  set queue [list [list [[$merge findITerm Y] getNet] 0]]
  while { $queue != {} } {
    lassign [lindex $queue 0] net gated
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    "[$inst getName]/[[$iterm getMTerm] getName]"
      if { [string match ICG* $master] } {
        lappend sinks [list $pin [gate_group $inst] $gated]
        lappend queue [list [[$inst findITerm GCLK] getNet] 1]
      } elseif { [regexp {^(BUF|INV|HB)} $master] } {
        lappend queue [list [[$inst findITerm Y] getNet] $gated]
      } else {
        lappend sinks [list $pin [sink_group $inst] $gated]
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

  # Pins that a caller asks for by name, such as candidates of a clock ECO.
  # The names keep the backslashes of the database, so they are split on
  # white space rather than read as a list.
  if { [info exists ::env(CHECK_PINS)] } {
    foreach name [regexp -all -inline {\S+} $::env(CHECK_PINS)] {
      set pins [get_pins -quiet $name]
      if { $pins == {} } {
        puts "ARRIVAL $name none none"
      } else {
        puts "ARRIVAL $name [get_property $pins arrival_max_rise] [get_property $pins slew_max]"
      }
    }
  }

  set occs [dict get {clk_core {u_occ_core} clk_rx {u_occ_rx} clk_shift {u_occ_core u_occ_rx}} $clock]
  foreach occ $occs {
    set latencies {}
    set macro_latencies {}
    set groups [dict create]
    foreach sink [tree_sinks $block $occ] {
      lassign $sink name group gated
      set latency [get_property [get_pins $name] arrival_max_rise]
      dict lappend groups $group $latency
      if { $group == "registers" } {
        dict lappend groups [expr { $gated ? "registers_gated" : "registers_free" }] $latency
      }
      if { [string match gates_* $group] } {
        continue
      }
      lappend latencies $latency
      if { $group in {sram regfile} } {
        lappend macro_latencies $latency
        if { $gated } {
          puts [format "GATED %s %s %.1f" $occ [string map {\\ ""} $name] $latency]
        }
        # The gate's output is read with the pin, since the timer can give
        # the driver a slower edge than the load
        if { $gated && $group == "regfile" } {
          set pin    [get_pins $name]
          set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
          set slew   [expr { max([get_property $pin slew_max], [get_property $driver slew_max]) }]
          puts [format "SLEW %s %s %.1f" $occ [get_full_name $driver] $slew]
        }
      }
    }
    foreach group {registers registers_free registers_gated sram regfile gates_rtl gates_bank gates_sram gates_regfile other} {
      set values [expr { [dict exists $groups $group] ? [dict get $groups $group] : {} }]
      if { $values == {} } {
        puts "GROUP $occ $group 0"
      } else {
        puts [format "GROUP %s %s %d %.1f %.1f %.1f" $occ $group [llength $values] \
          [::tcl::mathfunc::min {*}$values] [expr { [::tcl::mathop::+ {*}$values] / [llength $values] }] \
          [::tcl::mathfunc::max {*}$values]]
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
set groups   [dict create]
set gated    [dict create]
set slews    [dict create]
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
      } elseif { [regexp {^GROUP (\S+) (\S+) (\d+)(.*)$} $line -> occ group count values] } {
        dict set groups $corner $clock $occ $group [list $count {*}$values]
      } elseif { [regexp {^GATED (\S+) (\S+) (\S+)$} $line -> occ pin arrival] } {
        dict lappend gated "$corner $clock $occ" [list $pin $arrival]
      } elseif { [regexp {^SLEW (\S+) (\S+) (\S+)$} $line -> occ pin slew] } {
        dict lappend slews "$corner $clock $occ" [list $pin $slew]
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

      # Insertion by sink group
      foreach group {registers registers_free registers_gated sram regfile gates_rtl gates_bank gates_sram gates_regfile other} {
        if { ![dict exists $groups $corner $clock $occ $group] } {
          set figures {0}
        } else {
          set figures [dict get $groups $corner $clock $occ $group]
        }
        if { [lindex $figures 0] == 0 } {
          if { $group != "other" } {
            puts [format "      %-14s sinks %6d" $group 0]
          }
          continue
        }
        lassign $figures number minimum mean maximum
        puts [format "      %-14s sinks %6d  insertion %5.0f min %5.0f mean %5.0f max ps  skew %4.0f ps" \
          $group $number $minimum $mean $maximum [expr { $maximum - $minimum }]]
      }

      # Register-file clock pins behind their own gates, 10% inside the
      # library's 320 ps slew limit at SS
      if { $corner == "slow" && [dict exists $slews "$corner $clock $occ"] } {
        set worst {}
        foreach entry [dict get $slews "$corner $clock $occ"] {
          if { $worst == {} || [lindex $entry 1] > [lindex $worst 1] } {
            set worst $entry
          }
        }
        set ok [expr { [lindex $worst 1] <= [dict get $limits regfile_slew] }]
        puts [format "%s  %-8s %-5s %-10s %-10s register-file clock pins %3d  slew at most %.0f ps (%s), limit %d ps" \
          [expr { $ok ? "PASS" : "FAIL" }] $mode $corner $clock $occ [llength [dict get $slews "$corner $clock $occ"]] \
          [lindex $worst 1] [lindex $worst 0] [dict get $limits regfile_slew]]
        incr [expr { $ok ? "passed" : "failed" }]
      }

      # Gated macro clock pins inside the registers' span
      if { ![dict exists $groups $corner $clock $occ registers] \
        || [lindex [dict get $groups $corner $clock $occ registers] 0] == 0 } {
        puts [format "FAIL  %-8s %-5s %-10s %-10s gated macros  no register sinks to compare with" \
          $mode $corner $clock $occ]
        incr failed
        continue
      }
      lassign [dict get $groups $corner $clock $occ registers] -> first -> last
      set pins [expr { [dict exists $gated "$corner $clock $occ"] ? [dict get $gated "$corner $clock $occ"] : {} }]
      if { $pins == {} } {
        puts [format "PASS  %-8s %-5s %-10s %-10s gated macros %3d  registers %5.0f to %5.0f ps" \
          $mode $corner $clock $occ 0 $first $last]
        incr passed
        continue
      }
      set worst ""
      foreach entry $pins {
        lassign $entry pin arrival
        set margin [expr { min($arrival - $first, $last - $arrival) }]
        if { $worst == "" || $margin < [lindex $worst 2] } {
          set worst [list $pin $arrival $margin]
        }
      }
      lassign $worst pin arrival margin
      set where [expr { $margin >= 0 ? "inside" : ($arrival < $first ? "early" : "late") }]
      set ok [expr { $margin >= 0 }]
      puts [format "%s  %-8s %-5s %-10s %-10s gated macros %3d  registers %5.0f to %5.0f ps  worst %s %.0f ps, %.0f ps %s" \
        [expr { $ok ? "PASS" : "FAIL" }] $mode $corner $clock $occ [llength $pins] $first $last \
        $pin $arrival [expr { abs($margin) }] $where]
      incr [expr { $ok ? "passed" : "failed" }]
    }
  }
}
puts "$passed passed, $failed failed"
exit [expr { $failed > 0 }]
