# ============================================================================
# hold_census.tcl : hold buffers of a routed layout by endpoint
# ============================================================================

set script_dir [file normalize [file dirname [info script]]]
source [file join $script_dir .. flow common.tcl]

# ----------------------------------------------------------------------------
# Database and macro views
# ----------------------------------------------------------------------------

proc give_up { reason } {
  puts "FAIL  hold census  $reason"
  exit 1
}

if { ![info exists ::env(ODB_FILE)] || ![file readable $::env(ODB_FILE)] } {
  give_up "no readable ODB_FILE"
}
if { [catch { read_db $::env(ODB_FILE) } message] } {
  give_up "cannot read $::env(ODB_FILE): $message"
}
set block [ord::get_db_block]
if { $block == "NULL" } {
  give_up "no design in $::env(ODB_FILE)"
}

# Largest hold_rising value of a macro's Liberty view, in ps
proc liberty_hold { file } {
  set channel [open $file r]
  set scale 1000.0
  set hold {}
  set inside 0
  while { [gets $channel line] >= 0 } {
    if { [regexp {time_unit\s*:\s*"1(ps|ns)"} $line -> unit] } {
      set scale [expr { $unit == "ps" ? 1.0 : 1000.0 }]
    } elseif { [regexp {timing_type\s*:\s*(\w+)} $line -> type] } {
      set inside [expr { $type == "hold_rising" }]
    } elseif { [regexp {^\s*(timing|pin|bus)\s*\(} $line] } {
      set inside 0
    } elseif { $inside && [regexp {^\s*(values\s*\(\s*)?"([-0-9., ]+)"} $line -> -> numbers] } {
      foreach value [split $numbers ,] {
        lappend hold [expr { [string trim $value] * $scale }]
      }
    }
  }
  close $channel
  return [expr { $hold == {} ? "none" : [::tcl::mathfunc::max {*}$hold] }]
}

if { ![info exists ::env(PLATFORM_DIR)] } {
  give_up "PLATFORM_DIR is not set"
}
set macro_hold {}
foreach name {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} {
  set file $::env(PLATFORM_DIR)/lib/NLDM/$name.lib
  if { ![file readable $file] } {
    give_up "no Liberty view $file"
  }
  set hold [liberty_hold $file]
  if { $hold == "none" } {
    give_up "no hold_rising arc in $file"
  }
  lappend macro_hold $name $hold
}

# ----------------------------------------------------------------------------
# Cells and clocks
# ----------------------------------------------------------------------------

proc is_sequential { master } {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}

# Repair's own (hold*) and the routed ECO's (eco_hold*), as buffers or the
# kit's delay cells
proc is_hold_buffer { inst } {
  return [expr { [regexp {^(eco_)?hold} [$inst getName]] \
    && [regexp {^(BUFx[24]|HB[1-4]xp67)_} [[$inst getMaster] getName]] }]
}

# 1 when a clock gate stands between the merge gate and a register's clock
# pin
proc behind_gate { inst } {
  set iterm [$inst findITerm CLK]
  if { $iterm == "NULL" } {
    return 0
  }
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    set output [$net getFirstOutput]
    if { $output == "NULL" } {
      return 0
    }
    set master [[[$output getInst] getMaster] getName]
    if { [string match ICG* $master] } {
      return 1
    }
    if { ![regexp {^(BUF|INV|HB|CKINV)} $master] } {
      return 0
    }
    set net [[[$output getInst] findITerm A] getNet]
  }
  return 0
}

proc tree_of { inst } {
  set iterm [$inst findITerm CLK]
  return [expr { $iterm == "NULL" ? "none" : [ssbm_clock_source $iterm] }]
}

# Trees of the registers and macros that launch into a net, through
# combinational cells; "port" for a primary input
proc launch_trees { net } {
  set id [$net getId]
  if { [dict exists $::launch_memo $id] } {
    return [dict get $::launch_memo $id]
  }
  dict set ::launch_memo $id {}
  set output [$net getFirstOutput]
  if { $output == "NULL" } {
    set trees [expr { [$net getBTerms] == {} ? {} : {port} }]
  } else {
    set inst   [$output getInst]
    set master [$inst getMaster]
    set trees  {}
    if { [$master getType] == "BLOCK" } {
      foreach iterm [$inst getITerms] {
        if { [string match *clk [[$iterm getMTerm] getName]] } {
          lappend trees [ssbm_clock_source $iterm]
        }
      }
    } elseif { [is_sequential $master] } {
      lappend trees [tree_of $inst]
    } else {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
          lappend trees {*}[launch_trees [$iterm getNet]]
        }
      }
    }
  }
  set trees [lsort -unique $trees]
  dict set ::launch_memo $id $trees
  return $trees
}

# 1 when a register of another tree launches into the path
proc crosses { launch capture } {
  foreach tree $launch {
    if { $tree ni {port none} && $tree != $capture } {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Endpoints of one buffer
# ----------------------------------------------------------------------------

set classes {macro scan gated crossing functional}
set modes   {macro func/capture scan shift gated func/capture crossing func/capture functional func/capture}

# Endpoints as {class pin}, searched forward through later hold buffers and
# combinational cells. A walk that passes the net limit is cut short and
# returns what it found so far, with "cut" as its last element.
proc endpoints { buffer launch } {
  set found {}
  set seen  [dict create]
  set queue [list [[$buffer findITerm Y] getNet]]
  while { $queue != {} } {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { $net == "NULL" || [dict exists $seen [$net getId]] } {
      continue
    }
    if { [dict size $seen] >= 2000 } {
      lappend found cut
      break
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend found [list crossing "port [$bterm getName]"]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    "[ssbm_plain_name $inst]/[[$iterm getMTerm] getName]"
      if { [$master getType] == "BLOCK" } {
        lappend found [list macro $pin]
      } elseif { [is_sequential $master] } {
        if { [[$iterm getMTerm] getName] == "SI" } {
          set class scan
        } elseif { [behind_gate $inst] } {
          set class gated
        } elseif { [string match DFFASRHQN* [$master getName]] || [string match *u_sync* $pin] } {
          set class crossing
        } elseif { [crosses $launch [tree_of $inst]] } {
          set class crossing
        } else {
          set class functional
        }
        lappend found [list $class $pin]
      } else {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Cell that drives the first buffer of a chain: a register's output with
# no logic between (flop), logic, an input port or a macro
proc launch_kind { buffer } {
  set inst $buffer
  while { [is_hold_buffer $inst] } {
    set net [[$inst findITerm A] getNet]
    set output [expr { $net == "NULL" ? "NULL" : [$net getFirstOutput] }]
    if { $output == "NULL" } {
      return port
    }
    set inst [$output getInst]
  }
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    return macro
  }
  return [expr { [is_sequential $master] ? "flop" : "logic" }]
}

# ----------------------------------------------------------------------------
# Census
# ----------------------------------------------------------------------------

# A buffer counts once, in the first class that any of its endpoints falls
# in, and only its endpoints of that class count with it
set launch_memo [dict create]
set buffers  [dict create]
set repaired [dict create]
set launches [dict create]
set cells    [dict create]
set cut      0
set loose    0
set total    0
foreach class $classes {
  dict set buffers $class 0
  dict set repaired $class {}
  foreach kind {flop logic port macro} {
    dict set launches $class $kind 0
  }
}
foreach inst [$block getInsts] {
  if { ![is_hold_buffer $inst] } {
    continue
  }
  incr total
  dict incr cells [regsub {_ASAP7.*} [[$inst getMaster] getName] ""]
  set input [[$inst findITerm A] getNet]
  set launch [expr { $input == "NULL" ? {} : [launch_trees $input] }]
  set found [endpoints $inst $launch]
  if { [lindex $found end] == "cut" } {
    incr cut
    set found [lrange $found 0 end-1]
  }
  set chosen ""
  foreach class $classes {
    set pins {}
    foreach endpoint $found {
      if { [lindex $endpoint 0] == $class } {
        lappend pins [lindex $endpoint 1]
      }
    }
    if { $pins != {} } {
      set chosen $class
      break
    }
  }
  if { $chosen == "" } {
    incr loose
    continue
  }
  dict incr buffers $chosen
  dict set repaired $chosen [concat [dict get $repaired $chosen] $pins]
  set kind [launch_kind $inst]
  dict set launches $chosen $kind [expr { [dict get $launches $chosen $kind] + 1 }]
}

if { $total == 0 } {
  give_up "no hold buffers (hold* or eco_hold*, BUFx2, BUFx4 or HB) in $::env(ODB_FILE)"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Hold buffers in $::env(ODB_FILE): $total ([join [lmap {cell count} [lsort -stride 2 [dict get $cells]] {list $cell $count}] {, }])"
foreach {name hold} $macro_hold {
  puts [format "Macro hold requirement  %-20s %4.0f ps" $name $hold]
}
puts ""
puts [format "%-11s %-12s %8s %10s %8s   %6s %6s %6s %6s" \
  class mode buffers endpoints "per end" flop logic port macro]
set sum 0
foreach class $classes {
  set count [dict get $buffers $class]
  set pins  [llength [lsort -unique [dict get $repaired $class]]]
  set ratio [expr { $pins == 0 ? "-" : [format %.2f [expr { double($count) / $pins }]] }]
  set kinds [lmap kind {flop logic port macro} { dict get $launches $class $kind }]
  puts [format "%-11s %-12s %8d %10d %8s   %6d %6d %6d %6d" \
    $class [dict get $modes $class] $count $pins $ratio {*}$kinds]
  lappend lines "CLASS $class $count $pins"
  incr sum $count
}
puts [format "%-11s %-12s %8d" total "" $sum]
if { $loose > 0 } {
  puts "$loose buffers reach no register, macro or output port"
}
if { $cut > 0 } {
  puts "$cut buffers have a forward search cut short at 2000 nets"
}
puts ""
puts [join $lines \n]
