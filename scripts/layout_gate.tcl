# ============================================================================
# layout_gate.tcl : layout counts and slack against the pending list
# ============================================================================
#
# tclsh scripts/layout_gate.tcl CHECKS PENDING
#
# CHECKS holds one figure a line, a name and a number, as the layout writes
# it after detailed routing. The counts must be 0. Router violations and
# negative slack pass only while the list of open items names them.

lassign $argv checks_path pending_path

set counts {
  unconstrained_endpoints
  unmatched_constraints
  illegal_macros
  unconnected_supplies
  unrouted_nets
  router_drc
}
set slacks {setup_wns_ns hold_wns_ns}

# Pending rows that cover a figure: sign-off check and item prefix
set covered_by {
  router_drc   {routing rules}
  setup_wns_ns {slack setup}
  hold_wns_ns  {slack hold}
}

if {![file readable $checks_path]} {
  puts "FAIL  $checks_path is missing, so the layout checks did not run"
  exit 1
}

set figures {}
set channel [open $checks_path]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} continue
  lassign $line name value
  dict set figures $name $value
}
close $channel

set pending {}
if {[file readable $pending_path]} {
  set channel [open $pending_path]
  foreach line [split [read $channel] \n] {
    set key [lindex [string trim $line] 0]
    if {$key ne "" && ![string match "#*" $key]} {
      lappend pending $key
    }
  }
  close $channel
}

proc is_pending {pending check prefix} {
  foreach key $pending {
    lassign [split $key :] name listed item
    if {![string match $name ssbm] || $listed ne $check} continue
    if {$item eq "" || [string match "$prefix*" $item] || [string match $item $prefix]} {
      return 1
    }
  }
  return 0
}

set failures 0
foreach name [concat $counts $slacks] {
  if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
    puts "FAIL  $name has no figure"
    incr failures
    continue
  }
  set value [dict get $figures $name]
  set bad [expr {$name in $slacks ? $value < 0 : $value != 0}]
  if {!$bad} {
    puts "PASS  $name $value"
  } elseif {[dict exists $covered_by $name] && [is_pending $pending {*}[dict get $covered_by $name]]} {
    puts "OPEN  $name $value (listed in $pending_path)"
  } else {
    puts "FAIL  $name $value"
    incr failures
  }
}

exit [expr {$failures > 0}]
