# ============================================================================
# resolve_sdc.tcl : a mode's SDC with numeric port budgets
# ============================================================================
#
# tclsh scripts/resolve_sdc.tcl MODE SOURCE FACTS_DIR OUTPUT
#
# The mode's SDC runs in a child interpreter whose SDC commands only write
# themselves out, so variables, branches and sourced files are resolved and
# object queries keep their patterns. The comments of the source travel with
# the commands below them. FACTS_DIR holds latency_MODE_CORNER.tcl from the
# views sessions of the final layout.

lassign $argv mode source_path facts_dir output_path

set corners {slow typical fast}
set helper  [expr {[info exists ::env(SIGNOFF_SDC_HELPER)] ? $::env(SIGNOFF_SDC_HELPER) : "/opt/signoff/sdc.tcl"}]

proc fail {message} {
  puts stderr "resolve_sdc.tcl: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Clock arrivals and ports of each corner
# ----------------------------------------------------------------------------

foreach corner $corners {
  set path [file join $facts_dir latency_${mode}_$corner.tcl]
  if {![file readable $path]} {
    fail "no clock arrivals for mode $mode at $corner ($path)"
  }
  set channel [open $path]
  foreach line [split [string trim [read $channel]] \n] {
    switch -- [lindex $line 0] {
      latency {
        lassign $line - clock mean early late
        dict set latency $corner $clock [dict create mean $mean early $early late $late]
      }
      inputs_without_clocks { set inputs_without_clocks [lindex $line 1] }
      default               { fail "unknown line in $path: $line" }
    }
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Objects
# ----------------------------------------------------------------------------

# A query returns a token, and the written command shows the query itself
set objects {}

proc token {text} {
  set name "@object[dict size $::objects]@"
  dict set ::objects $name $text
  return $name
}

proc is_token {word} {
  dict exists $::objects $word
}

proc plain {word} {
  if {[regexp {@object\d+@} $word]} {
    fail "an object is nested in another argument: $word"
  }
  return [list $word]
}

proc query {command args} {
  set words [list $command]
  foreach word $args {
    lappend words [plain $word]
  }
  token "\[[join $words]\]"
}

# Ports without clocks as a bus pattern where the pattern takes whole buses
proc inputs_without_clocks {} {
  set names {}
  set buses {}
  foreach port $::inputs_without_clocks {
    if {[regexp {^(.+)\[\d+\]$} $port -> bus]} {
      if {$bus ni $buses} {
        lappend buses $bus
        lappend names "$bus\[*\]"
      }
    } else {
      lappend names $port
    }
  }
  token "\[get_ports [list $names]\]"
}

proc all_query {command args} {
  if {$command eq "all_inputs" && $args eq "-no_clocks"} {
    return [inputs_without_clocks]
  }
  if {[llength $args]} {
    fail "$command $args has no portable form"
  }
  token "\[$command\]"
}

# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

set output    {}
set last_line {}
set last_port_clock {}

proc render {word} {
  if {[llength $word] > 0 && [string is list $word]} {
    set all 1
    foreach item $word {
      if {![is_token $item]} {
        set all 0
        break
      }
    }
    if {$all} {
      set texts [lmap item $word { dict get $::objects $item }]
      if {[llength $texts] == 1} {
        return [lindex $texts 0]
      }
      return "\[list [join $texts]\]"
    }
  }
  plain $word
}

# Comment lines above a command, up to code of another command or branch
proc comments {file line} {
  if {![info exists ::source_lines($file)]} {
    set channel [open $file]
    set ::source_lines($file) [split [read $channel] \n]
    close $channel
  }
  set lines $::source_lines($file)
  set floor [expr {[dict exists $::last_line $file] ? [dict get $::last_line $file] : 0}]
  dict set ::last_line $file $line

  set block {}
  for {set index [expr {$line - 2}]} {$index >= $floor} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {$text eq ""} {
      set block [linsert $block 0 ""]
    } elseif {[string match "# ====*" $text]} {
      break
    } elseif {[string match "#*" $text]} {
      set block [linsert $block 0 $text]
    } elseif {[regexp {^set\s+\w+\s} $text] || [regexp {^if\s.*\{$} $text]} {
      continue
    } else {
      break
    }
  }
  while {[llength $block] && [lindex $block 0] eq ""} { set block [lrange $block 1 end] }
  set kept {}
  foreach text $block {
    if {[regexp {^# -+$} $text]} {
      set text "# [string repeat - 76]"
    }
    if {$text ne "" || [lindex $kept end] ne ""} {
      lappend kept $text
    }
  }
  return $kept
}

proc emit {lines} {
  foreach text $lines {
    lappend ::output $text
  }
}

# A budget that counts from a clock's mean arrival gets the slow corner's
# arrival added (inputs) or taken off (outputs). As with sign-off's
# reference register, -max takes the late arrival and -min the early one.
proc port_delay {command words} {
  set clock  ""
  set result {}
  set values {}
  set index 0
  while {$index < [llength $words]} {
    set word [lindex $words $index]
    if {$word eq "-mean_arrival"} {
      set clock [lindex $words [incr index]]
    } elseif {$word in {-clock -reference_pin}} {
      lappend result $word [lindex $words [incr index]]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend result $word
    } else {
      lappend values [llength $result]
      lappend result $word
    }
    incr index
  }
  if {$clock eq ""} {
    return [list $result {}]
  }
  if {[llength $values] != 2} {
    fail "$command [join $words] has no delay and port list"
  }
  set max [expr {"-max" in $result}]
  if {$max == ("-min" in $result)} {
    fail "$command [join $words] needs exactly one of -max and -min"
  }

  set input [expr {$command eq "set_input_delay"}]
  set side  [expr {$max ? "late" : "early"}]
  set slow  [dict get $::latency slow $clock]
  set at    [lindex $values 0]
  set delay [expr {[lindex $result $at] + ($input ? 1 : -1) * [dict get $slow $side]}]
  lset result $at [format %.1f $delay]

  set note {}
  set group [list $command $clock]
  if {$group ne $::last_port_clock} {
    set figures {}
    foreach corner $::corners {
      set times [dict get $::latency $corner $clock]
      lappend figures [format "%s %.1f (%.1f to %.1f)" $corner \
        [dict get $times mean] [dict get $times early] [dict get $times late]]
    }
    if {[dict get $slow mean] == 0} {
      set note [list "# $clock reaches no register in this mode, so each delay is the budget"]
    } else {
      set word [expr {$input ? "plus" : "less"}]
      set note [list \
        "# Mean arrival of $clock at its registers in ps, early to late: [lindex $figures 0]," \
        "# [join [lrange $figures 1 end] {, }]. Each delay is the budget $word" \
        "# the slow corner's late arrival for -max and early arrival for -min"]
    }
  }
  set ::last_port_clock $group
  return [list $result $note]
}

proc record {file line command args} {
  set words {}
  foreach word $args {
    lappend words $word
  }
  set note {}
  if {$command in {set_input_delay set_output_delay}} {
    lassign [port_delay $command $words] words note
  } else {
    set ::last_port_clock {}
  }
  if {$file ne ""} {
    set block [comments $file $line]
    if {[llength $block]} {
      emit [concat [list ""] $block]
    }
  }
  emit $note
  emit [list [join [concat [list $command] [lmap word $words { render $word }]]]]
}

# ----------------------------------------------------------------------------
# Child interpreter
# ----------------------------------------------------------------------------

set sdc_commands {
  create_clock create_generated_clock set_propagated_clock set_clock_uncertainty
  set_clock_latency set_clock_transition set_clock_groups set_timing_derate
  set_case_analysis set_driving_cell set_drive set_load set_input_transition
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_disable_timing set_max_transition set_max_fanout
  set_max_capacitance
}
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}

interp create sdc
foreach command $sdc_commands {
  sdc eval [list proc $command args [format {
    set frame [info frame -1]
    set file  [expr {[dict exists $frame file] ? [dict get $frame file] : ""}]
    set line  [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
    record $file $line %s {*}$args
  } $command]]
}
interp alias sdc record {} record
foreach command $query_commands {
  interp alias sdc $command {} query $command
}
foreach command {all_inputs all_outputs all_clocks} {
  interp alias sdc $command {} all_query $command
}

# The sign-off helper is left out, and its budgets are resolved here
proc at_mean_arrival {clock} {
  if {![dict exists $::latency slow $clock mean]} {
    fail "no arrival of clock $clock"
  }
  list -clock $clock -mean_arrival $clock
}
proc skip_source {path} {
  expr {[file normalize $path] eq [file normalize $::helper]}
}
interp alias sdc at_mean_arrival {} at_mean_arrival
interp alias sdc skip_source {} skip_source
sdc eval {
  rename source source_file
  proc source {path} {
    if {![skip_source $path]} {
      uplevel #0 [list source_file $path]
    }
  }
  proc unknown {command args} {
    error "not an SDC command: $command"
  }
  set ::clock_tree_built 1
}

if {[catch {sdc eval [list source [file normalize $source_path]]} message]} {
  fail "$source_path: $message"
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set name [file tail $output_path]
set rule [string repeat = 76]
set header [list \
  "# $rule" \
  "# $name : $mode mode for integration, budgets as numbers" \
  "# $rule" \
  "" \
  "# Written by scripts/resolve_sdc.tcl from sdc/[file tail $source_path] and the final" \
  "# layout's clock arrivals, do not edit. Times are in ps and loads in fF." \
  "# The port budgets of the source count from the mean clock arrival at the" \
  "# registers. Here every port delay counts from its clock's port edge and" \
  "# holds the slow corner's arrival, which the comment above it gives for each" \
  "# corner. At typical and fast the delays move by the difference."]

foreach text $output {
  if {[regexp {/opt/|/work/|/var/|/tmp/|/root/|\$|\msource\M} $text]} {
    fail "a path, variable or source stays in the $mode mode: $text"
  }
}

set channel [open $output_path w]
puts $channel [join [concat $header $output] \n]
close $channel
