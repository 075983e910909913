# ============================================================================
# macro_paths.tcl : read, hold and clock figures of every macro
# ============================================================================

set script_dir [file normalize [file dirname [info script]]]

set macro_masters {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64}
set macro_names {
  g_lane[0].u_lane.u_ifft.u_stage1.g_packed.u_delay.u_macro
  g_lane[0].u_lane.u_ifft.u_stage2.g_macro128.u_delay.u_macro
  g_lane[0].u_lane.u_ifft.u_stage3.g_macro64.u_delay.u_macro
  g_lane[0].u_lane.u_phase_c.u_span_store.u_macro
  u_accum.u_loop.g_macro[0].u_ram.u_macro
  u_accum.u_loop.g_macro[1].u_ram.u_macro
  u_accum.u_loop.g_macro[2].u_ram.u_macro
  u_accum.u_loop.g_macro[3].u_ram.u_macro
  u_fft.u_stage1.g_ram128.u_ram.u_macro
  u_fft.u_stage2.g_ram64.u_ram.u_macro
  u_rebuf.g_macro[0].u_ram.u_macro
  u_rebuf.g_macro[1].u_ram.u_macro
  u_rebuf.g_macro[2].u_ram.u_macro
  u_tracker.u_table.u_loop.g_macro[0].u_ram.u_macro
}
set clock_pins  {clk wclk rclk}
set read_pins   {rd_out rdata_out}
set hold_margin 5.0

proc give_up { reason } {
  puts "FAIL  macro paths  $reason"
  exit 1
}

proc plain { inst } {
  return [string map {\\ ""} [$inst getName]]
}

# Slack or arrival as a number, or "none" where the timer has no path
proc figure { value } {
  if { ![string is double -strict $value] || abs($value) > 1e20 } {
    return none
  }
  return $value
}

# OCC and clock gates between the OCC's merge gate and a clock pin, walked
# back through buffers and inverters: {occ {gate ...}}, occ "none" where no
# merge gate is reached
proc clock_path { iterm } {
  set gates {}
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    set output [$net getFirstOutput]
    if { $output == "NULL" } {
      break
    }
    set driver [$output getInst]
    if { [regexp {^(u_occ_[a-z]+)\.u_merge$} [plain $driver] -> occ] } {
      return [list $occ $gates]
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      lappend gates [plain $driver]
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB|CKINV)} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return [list none $gates]
}

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------

# Libraries of both threshold flavours at one corner, with the macros'
# typical views at either corner
proc load_corner { corner } {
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
  foreach name $::macro_masters {
    read_liberty $libs/$name.lib
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    if { ![string match *SRAM* $lef] } {
      read_lef $lef
    }
  }
  foreach name $::macro_masters {
    read_lef $platform/lef/$name.lef
  }
  read_def $::env(DEF_FILE)
  source [file join $::script_dir .. flow wire_rc.tcl]

  set ::clock_tree_built 1
  source $::env(SDC_FILE)
  read_spef $::env(SPEF_FILE)
}

proc measure { corner } {
  # Two sessions run side by side, so each takes half of the 4 threads
  set_thread_count [expr { [info exists ::env(MACRO_THREADS)] ? $::env(MACRO_THREADS) : 2 }]
  load_corner $corner
  set block [ord::get_db_block]

  # Macros of the layout
  set macros [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] in $::macro_masters } {
      dict set macros [plain $inst] $inst
      if { [plain $inst] ni $::macro_names } {
        puts "ERROR [plain $inst] is a macro outside the expected list"
      }
    }
  }

  # Pin properties need the timing graph, which a search builds
  worst_slack -max

  if { $corner == "slow" } {
    set capture [all_registers -edge_triggered -data_pins]
  }
  foreach name $::macro_names {
    if { ![dict exists $macros $name] } {
      puts "ERROR $name is not in the layout"
      continue
    }
    set inst [dict get $macros $name]
    set cell [[$inst getMaster] getName]

    # Pins by kind, with the clock pins reported at once. OpenROAD finds no
    # pin from a pattern with an escaped bus bit (rdata_out\[0\]), so the
    # timer's pins are looked up by name from the cell.
    set timer_pins [dict create]
    foreach sta_pin [get_pins -of_objects [get_cells [$inst getName]]] {
      dict set timer_pins [get_name $sta_pin] $sta_pin
    }
    set reads  {}
    set inputs {}
    foreach iterm [$inst getITerms] {
      set pin  [[$iterm getMTerm] getName]
      set base [regsub {\[\d+\]$} $pin ""]
      set net  [$iterm getNet]
      if { [$iterm getSigType] in {POWER GROUND} } {
        continue
      }
      if { $net == "NULL" } {
        if { $base in $::clock_pins } {
          puts "ERROR $name/$pin is not connected"
        }
        continue
      }
      if { ![dict exists $timer_pins $pin] } {
        puts "ERROR the timer has no pin $name/$pin"
        continue
      }
      set sta_pin [dict get $timer_pins $pin]
      if { $base in $::clock_pins } {
        # An unclocked pin still shows the arrival of its port's data edge,
        # so the arrival counts only where a clock reaches the pin
        set arrival [figure [get_property $sta_pin arrival_max_rise]]
        if { [get_property $sta_pin clocks] == {} } {
          set arrival none
        }
        lassign [clock_path $iterm] occ gates
        puts "CLOCK $name $pin $arrival $occ [expr { $gates == {} ? "none" : [join $gates ,] }]"
      } elseif { $base in $::read_pins } {
        lappend reads $sta_pin
      } elseif { [$iterm isInputSignal] } {
        set driver [$net getFirstOutput]
        if { $driver == "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]] } {
          lappend inputs [list $pin $sta_pin]
        }
      }
    }

    # Read paths into the registers
    if { $corner == "slow" } {
      if { $reads == {} } {
        puts "ERROR $name has no connected read-data pins"
        continue
      }
      set paths [find_timing_paths -through $reads -to $capture -path_delay max -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
      set slack [expr { $paths == {} ? "none" : [figure [get_property [lindex $paths 0] slack]] }]
      if { $slack == "none" } {
        puts "ERROR $name has no timed read path into a register"
        continue
      }
      set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
      puts "SETUP $name $slack [string map {\\ ""} $endpoint] $cell"
      continue
    }

    # Hold into the inputs. A pin tied off by a tie cell has no hold check,
    # but every other input must have one.
    set worst   none
    set where   none
    set under   0
    set untimed {}
    foreach entry $inputs {
      lassign $entry pin sta_pin
      set slack [figure [get_property $sta_pin slack_min]]
      if { $slack == "none" } {
        lappend untimed $pin
        continue
      }
      if { $slack < $::hold_margin } {
        incr under
      }
      if { $worst == "none" || $slack < $worst } {
        set worst $slack
        set where $pin
      }
    }
    if { $untimed != {} } {
      puts "ERROR $name has [llength $untimed] inputs without a hold check ([lindex $untimed 0] first)"
      continue
    }
    puts "HOLD $name $worst $where $under"
  }
}

if { [info exists ::env(MACRO_CORNER)] } {
  if { [catch { measure $::env(MACRO_CORNER) } message] } {
    puts "ERROR $message"
  }
  puts "DONE"
  exit
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if { ![info exists ::env(SDC_FILE)] } {
  set ::env(SDC_FILE) [file normalize [file join $script_dir .. sdc ssbm_func.sdc]]
}
foreach variable {DEF_FILE SPEF_FILE SDC_FILE} {
  if { ![info exists ::env($variable)] || ![file readable $::env($variable)] } {
    give_up "no readable $variable"
  }
}
if { ![info exists ::env(PLATFORM_DIR)] || ![file isdirectory $::env(PLATFORM_DIR)] } {
  give_up "PLATFORM_DIR is not set to a platform"
}
foreach name $macro_masters {
  foreach file [list lib/NLDM/$name.lib lef/$name.lef] {
    if { ![file readable $::env(PLATFORM_DIR)/$file] } {
      give_up "no view $::env(PLATFORM_DIR)/$file"
    }
  }
}

# ----------------------------------------------------------------------------
# Both corners
# ----------------------------------------------------------------------------

# Loading a second corner into one session mixes its delays with the
# first, so each corner runs in a session of its own. Both run side by
# side, each in about 1 GB, and a session still running after
# MACRO_TIMEOUT seconds (default 1800) is stopped and counts as failed.
set sessions {}
foreach corner {slow fast} {
  set ::env(MACRO_CORNER) $corner
  lappend sessions $corner [open |[list [info nameofexecutable] -no_init -no_splash -exit [info script] 2>@1] r]
}
unset ::env(MACRO_CORNER)

proc collect { corner channel } {
  append ::outputs($corner) [read $channel]
  if { [eof $channel] } {
    fconfigure $channel -blocking 1
    catch { close $channel }
    incr ::running -1
  }
}

set running [expr { [llength $sessions] / 2 }]
foreach {corner channel} $sessions {
  set outputs($corner) ""
  fconfigure $channel -blocking 0
  fileevent $channel readable [list collect $corner $channel]
}
set timeout [expr { [info exists ::env(MACRO_TIMEOUT)] ? $::env(MACRO_TIMEOUT) : 1800 }]
after [expr { int($timeout * 1000) }] { set ::running timeout }
while { $running != "timeout" && $running > 0 } {
  vwait ::running
}

set errors {}
if { $running == "timeout" } {
  foreach {corner channel} $sessions {
    if { [catch { pid $channel } ids] == 0 && ![catch { eof $channel } ended] && !$ended } {
      lappend errors "$corner corner stopped after $timeout s"
      foreach id $ids {
        catch { exec kill $id }
      }
    }
  }
}

set setup  [dict create]
set hold   [dict create]
set clocks [dict create]
foreach corner {slow fast} {
  set done 0
  foreach line [split $outputs($corner) \n] {
    if { [regexp {^SETUP (\S+) (\S+) (\S+) (\S+)$} $line -> name slack endpoint cell] } {
      dict set setup $name [list $slack $endpoint $cell]
    } elseif { [regexp {^HOLD (\S+) (\S+) (\S+) (\d+)$} $line -> name slack pin under] } {
      dict set hold $name [list $slack $pin $under]
    } elseif { [regexp {^CLOCK (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name pin arrival occ gates] } {
      dict set clocks $name $pin $corner [list $arrival $occ $gates]
    } elseif { [regexp {^(ERROR |\[ERROR )(.*)$} $line -> -> message] } {
      lappend errors "$corner corner: $message"
    } elseif { $line == "DONE" } {
      set done 1
    } elseif { [regexp {^(SETUP|HOLD|CLOCK)\M} $line] } {
      lappend errors "$corner corner: unparsed line '$line'"
    }
  }
  if { !$done } {
    lappend errors "$corner corner did not finish: [lindex [split [string trim $outputs($corner)] \n] end]"
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

foreach name $macro_names {
  foreach {table what} {setup "read setup" hold "input hold" clocks "clock pin"} {
    if { ![dict exists [set $table] $name] } {
      lappend errors "no $what figure for $name"
    }
  }
  if { ![dict exists $clocks $name] } {
    continue
  }
  dict for {clock figures} [dict get $clocks $name] {
    foreach corner {slow fast} {
      if { ![dict exists $figures $corner] } {
        lappend errors "$corner corner: no clock figure for $name/$clock"
        continue
      }
      lassign [dict get $figures $corner] arrival occ
      if { $arrival == "none" } {
        lappend errors "$corner corner: no clock arrival at $name/$clock"
      }
      if { $occ == "none" } {
        lappend errors "$corner corner: $name/$clock is reached from neither OCC's merge gate"
      }
    }
  }
}

proc relative { name macro } {
  set wrapper [regsub {\.u_macro$} $macro ""]
  return [expr { [string first "$wrapper." $name] == 0 ? [string range $name [string length "$wrapper."] end] : $name }]
}

proc arrival { value } {
  return [expr { $value == "none" ? "-" : [format %.1f $value] }]
}

puts "Layout       $::env(DEF_FILE)"
puts "Parasitics   $::env(SPEF_FILE)"
puts "Constraints  $::env(SDC_FILE)"
puts ""
set row "%-60s %-18s %8s  %-24s %7s  %-12s %4s  %-9s %11s %11s  %-7s %s"
puts [format $row macro cell "setup SS" "read endpoint" "hold FF" "hold pin" <5ps clock "clock SS" "clock FF" gated occ]
set lines {}
foreach name $macro_names {
  if { ![dict exists $setup $name] || ![dict exists $hold $name] || ![dict exists $clocks $name] } {
    continue
  }
  lassign [dict get $setup $name] slack_setup endpoint cell
  lassign [dict get $hold $name] slack_hold pin under
  set pins    [lsort -decreasing [dict keys [dict get $clocks $name]]]
  set columns [dict create]
  set fields  {}
  set occs    {}
  foreach clock $pins {
    lassign {none none none none} slow fast occ gates
    if { [dict exists $clocks $name $clock slow] } {
      lassign [dict get $clocks $name $clock slow] slow occ gates
    }
    if { [dict exists $clocks $name $clock fast] } {
      set fast [lindex [dict get $clocks $name $clock fast] 0]
    }
    lappend occs [regsub {^u_occ_} $occ ""]
    dict lappend columns slow [arrival $slow]
    dict lappend columns fast [arrival $fast]
    dict lappend columns gated [expr { $gates == "none" ? "no" : "yes" }]
    lappend fields $clock [arrival $slow] [arrival $fast] $gates
  }
  puts [format $row $name $cell [format %.1f $slack_setup] [relative $endpoint $name] \
    [format %.1f $slack_hold] $pin $under [join $pins /] [join [dict get $columns slow] /] \
    [join [dict get $columns fast] /] [join [dict get $columns gated] /] [join [lsort -unique $occs] /]]
  lappend lines [format "MACRO %s %.1f %.1f %d %s %s %s" $name $slack_setup $slack_hold $under \
    $endpoint $pin [join $fields " "]]
}
puts ""
puts "Setup at the slow corner, hold and its count under $hold_margin ps at the fast corner, arrivals in ps."
puts "Inputs tied off by a tie cell have no hold check and are left out."
puts ""
puts "MACRO name setup_ss hold_ff under_5ps endpoint hold_pin {clock_pin arrival_ss arrival_ff gate}..."
puts [join $lines \n]

if { $errors != {} } {
  puts ""
  foreach message [lsort -unique $errors] {
    puts "FAIL  macro paths  $message"
  }
  exit 1
}
puts ""
puts "PASS  macro paths  [llength $macro_names] macros timed at both corners"
