# ============================================================================
# cts_post.tcl : early sinks hung on the tree, then timing repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that the tree stands. The first reading's port delays go
# first: the SDC adds the tester's budgets with -add_delay, and the old
# delays from the bare clock edge would stay beside them.
suppress_message STA 3442
foreach clock [all_clocks] {
  unset_input_delay  -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
unsuppress_message STA 3442
set ::clock_tree_built 1
source $::env(SSBM_FLOW_SDC)
estimate_parasitics -placement

# Latency below an OCC's merge gate, the same for every clock that it passes
# With both corners loaded, the latest arrival is the slow corner's and the
# earliest the fast corner's
proc tree_latency { pin_name root { bound max } } {
  set pin [get_pins $pin_name]
  return [expr { [get_property $pin arrival_${bound}_rise] - [get_property [get_pins $root] arrival_${bound}_rise] }]
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Box around every pin of a net
proc net_box { net } {
  set boxes [lmap iterm [$net getITerms] {location $iterm}]
  set xs [lmap point $boxes {lindex $point 0}]
  set ys [lmap point $boxes {lindex $point 1}]
  return [list [::tcl::mathfunc::min {*}$xs] [::tcl::mathfunc::min {*}$ys] \
    [::tcl::mathfunc::max {*}$xs] [::tcl::mathfunc::max {*}$ys]]
}

proc location { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# ----------------------------------------------------------------------------
# Taps and register latency of each tree
# ----------------------------------------------------------------------------

# Taps are the nets behind the tree's buffers on ungated branches, walked
# from the merge gate down. Registers behind clock gates count towards the
# mean but offer no tap. Each net's parent is kept for the gated macros.
set trees [dict create]
set ::tree_parent [dict create]
foreach source [lsort -unique [lmap entry $::ssbm_early_pins {lindex $entry 1}]] {
  set root_inst [$block findInst "$source.u_merge"]
  set root      "[$root_inst getName]/Y"
  set taps      {}
  set sum       0.0
  set count     0
  set sample    {}
  set queue     [list [list [[$root_inst findITerm Y] getNet] 1]]
  while { $queue != {} } {
    lassign [lindex $queue 0] net ungated
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|HB)} $master] } {
        set out [[$inst findITerm Y] getNet]
        if { $ungated } {
          lappend taps [list $out [tree_latency "[$inst getName]/Y" $root] [net_box $out]]
        }
        dict set ::tree_parent $out $net
        lappend queue [list $out $ungated]
      } elseif { [string match ICG* $master] } {
        dict set ::tree_parent [[$inst findITerm GCLK] getNet] $net
        lappend queue [list [[$inst findITerm GCLK] getNet] 0]
      } elseif { [[$iterm getMTerm] getName] == "CLK" } {
        set sum [expr { $sum + [tree_latency [pin_name $iterm] $root] }]
        if { $count % 50 == 0 } {
          lappend sample $iterm
        }
        incr count
      }
    }
  }
  dict set trees $source [list $root $taps [expr { $sum / max($count, 1) }] $sample]
}

# ----------------------------------------------------------------------------
# Early sinks
# ----------------------------------------------------------------------------

# Early sinks hang in groups, each behind a clock buffer of its own: a
# macro's clock pins, whose 50 fF would slow a tap and every register
# behind it, or up to SSBM_EARLY_GROUP report flops that lie together. For
# each buffer the nearest taps of each level are tried in turn, and the one
# whose sinks
# then run ahead of the tree's mean register latency by closest to the
# middle of SSBM_EARLY_MIN_PS to SSBM_EARLY_MAX_PS is kept. A tap takes
# three such buffers at most.
set early_min $::env(SSBM_EARLY_MIN_PS)
set early_max $::env(SSBM_EARLY_MAX_PS)
set target    [expr { ($early_min + $early_max) / 2.0 }]
set tries     $::env(SSBM_EARLY_TRIES)
set reach     $::env(SSBM_EARLY_REACH)
set master    [[ord::get_db] findMaster $::env(SSBM_EARLY_BUFFER)]
set used      {}

# Taps within reach that run ahead of the mean by more than the window's
# start: the nearest few of each level of the tree, levels told apart by
# 20 ps steps. A far tap would carry the buffer's wire on a trunk and slow
# every register behind it.
proc candidate_taps { taps mean x y per_level } {
  upvar used used early_min early_min dbu dbu reach reach
  set levels [dict create]
  foreach tap $taps {
    lassign $tap net latency where
    set ahead [expr { $mean - $latency }]
    if { $ahead < $early_min || [llength [lsearch -all -exact $used $net]] >= 3 } {
      continue
    }
    lassign $where x0 y0 x1 y1
    set dx [expr { max(0, max($x0 - $x, $x - $x1)) }]
    set dy [expr { max(0, max($y0 - $y, $y - $y1)) }]
    set distance [expr { ($dx + $dy) / double($dbu) }]
    if { $distance > $reach } {
      continue
    }
    dict lappend levels [expr { int($ahead / 20) }] [list $net $distance]
  }
  set found {}
  dict for {level entries} $levels {
    foreach entry [lrange [lsort -real -index 1 $entries] 0 [expr { $per_level - 1 }]] {
      lappend found [lindex $entry 0]
    }
  }
  return $found
}

proc mean_latency { pins root { bound max } } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [tree_latency [pin_name $pin] $root $bound] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# Taps above the leaves of the registers that drive a macro's inputs,
# through buffers and inverters, nearest the leaves first: at most four of
# each leaf's ancestors whose arrival runs ahead of the mean by the gate
# window's start plus the branch's own delay, from the six leaves that
# clock most of the macro's drivers
proc feeder_taps { macro taps mean } {
  set latency [dict create]
  foreach tap $taps {
    dict set latency [lindex $tap 0] [lindex $tap 1]
  }
  set leaves [dict create]
  foreach iterm [$macro getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL"
         || [lsearch -exact {clk wclk rclk} [[$iterm getMTerm] getName]] >= 0 } {
      continue
    }
    set net [$iterm getNet]
    for { set depth 0 } { $depth < 8 && $net != "NULL" } { incr depth } {
      set output [$net getFirstOutput]
      if { $output == "NULL" } {
        break
      }
      set driver [$output getInst]
      set clock  [$driver findITerm CLK]
      if { $clock != "NULL" && [$clock getNet] != "NULL" } {
        dict incr leaves [$clock getNet]
        break
      }
      if { ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] } {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  set found {}
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $leaves]
  foreach {leaf count} [lrange $ranked 0 5] {
    set taken 0
    set net $leaf
    while { $taken < 4 && [dict exists $::tree_parent $net] } {
      set net [dict get $::tree_parent $net]
      if { [dict exists $latency $net] && $mean - [dict get $latency $net] >= $::env(SSBM_GATE_TARGET_SLOW_PS) + $::env(SSBM_GATE_DELAY_PS) } {
        if { [lsearch -exact $found $net] < 0 } {
          lappend found $net
        }
        incr taken
      }
    }
  }
  return $found
}

# Groups as {name source x y pins timed}, where the timed pins are those
# whose arrival counts: the macro's own pins behind a macro's clock gate
set groups {}
set flops  {}
foreach entry $::ssbm_early_pins {
  lassign $entry iterm source timed
  set inst [$iterm getInst]
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lassign [location $iterm] x y
    lappend groups [list [$inst getName] $source [expr { $x + $dbu }] $y [list $iterm] $timed]
    continue
  }
  if { [[$inst getMaster] getType] != "BLOCK" } {
    lappend flops [concat [lrange $entry 0 1] [location $iterm]]
    continue
  }
  set index [lsearch -exact -index 0 $groups [$inst getName]]
  if { $index >= 0 } {
    set group [lindex $groups $index]
    lset groups $index 4 [concat [lindex $group 4] [list $iterm]]
    lset groups $index 5 [concat [lindex $group 5] [list $iterm]]
    continue
  }

  # The buffer stands just outside the macro's pin edge
  set box     [$iterm getBBox]
  set outline [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { abs($x - [$outline xMin]) < abs($x - [$outline xMax]) } {
    set x [expr { [$outline xMin] - 2 * $dbu }]
  } else {
    set x [expr { [$outline xMax] + $dbu }]
  }
  lappend groups [list [$inst getName] $source $x $y [list $iterm] [list $iterm]]
}

# Report flops in strips of the group size, by position
set size  $::env(SSBM_EARLY_GROUP)
set flops [lsort -integer -index 2 [lsort -integer -index 3 $flops]]
for { set first 0 } { $first < [llength $flops] } { incr first $size } {
  set members [lrange $flops $first [expr { $first + $size - 1 }]]
  set x [expr { round([::tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members])) }]
  set y [expr { round([::tcl::mathop::+ {*}[lmap member $members {lindex $member 3}]] / double([llength $members])) }]
  set pins [lmap member $members {lindex $member 0}]
  lappend groups [list "report_outputs_[expr { $first / $size }]" [lindex $members 0 1] $x $y $pins $pins]
}

set hung {}
set timed_pins {}
foreach group $groups {
  lassign $group name source x y pins timed
  lassign [dict get $trees $source] root taps mean sample
  regsub -all {[^A-Za-z0-9]+} [string map {\\ ""} $name] _ name
  foreach pin $timed {
    lappend timed_pins $pin
  }

  # A macro behind its own clock gate may take a tap across most of the die,
  # because the macros at the north end lie far from the clock root on the
  # south edge and the taps near them run late. Its buffer then stands at
  # the tap and drives the long wire to the gate, so the tap sees one pin
  # (runs layout_r26 and layout_r27). The tries are timed with that wire.
  set first_master [[[[lindex $pins 0] getInst] getMaster] getName]
  set gate [expr { [llength $pins] == 1 && [string match ICG* $first_master] }]
  set buffer [odb::dbInst_create $block $master "${name}_early_clock_buffer"]
  set net    [odb::dbNet_create $block "${name}_early_clock"]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    set inst [$pin getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $pin connect $net
    $inst setDoNotTouch $kept
  }
  set input [$buffer findITerm A]
  if { $gate } {
    set group_reach [expr { $::env(SSBM_GATE_REACH_FACTOR) * $reach }]
    set group_target $::env(SSBM_GATE_TARGET_SLOW_PS)
  } else {
    set group_reach $reach
    set group_target $target
  }
  foreach pin $pins {
    lappend hung $pin
  }

  # A gated macro takes its tap on the clock path of the registers that
  # feed its pins, so that the derates act only below the tap, and hold
  # into the macro's 146 to 522 inputs keeps the common path. The tap
  # whose arrival lands in the gate window is chosen among those
  # ancestors (runs layout_r26 to layout_r29 searched by distance instead).
  # Nearby taps are tried after them, since a tree level moves the arrival
  # by 20 to 30 ps and the window is narrower.
  set saved_reach $reach
  set reach $group_reach
  if { $gate } {
    set candidates [feeder_taps [[lindex $pins 0] getInst] $taps $mean]
  } else {
    set candidates {}
  }
  set planned [llength $candidates]
  foreach tap [candidate_taps $taps $mean $x $y $tries] {
    if { [lsearch -exact $candidates $tap] < 0 } {
      lappend candidates $tap
    }
  }

  set best ""
  set best_miss 1e30
  set tried {}
  # Each try is timed against every fiftieth register, since the taps'
  # added loads move the registers too. A gated macro's branch shrinks more
  # than the tree from the slow to the fast corner, so its tries are timed
  # at both and the buffer's size is tried too, in steps of a few ps.
  set sizes [expr { $gate ? $::env(SSBM_GATE_BUFFERS) : [list $::env(SSBM_EARLY_BUFFER)] }]
  foreach tap $candidates {
    if { $gate } {
      $buffer setLocation {*}[[[$tap getFirstOutput] getInst] getLocation]
    }
    $input connect $tap
    foreach size $sizes {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set ahead [expr { [mean_latency $sample $root] - [mean_latency $timed $root] }]
      set miss [expr { abs($ahead - $group_target) }]
      if { $gate } {
        set ahead_fast [expr { [mean_latency $sample $root min] - [mean_latency $timed $root min] }]
        set miss [expr { max($miss, abs($ahead_fast - $::env(SSBM_GATE_TARGET_FAST_PS))) }]
        lappend tried [format %.0f/%.0f $ahead $ahead_fast]
      } else {
        lappend tried [format %.1f $ahead]
      }
      if { $miss < $best_miss } {
        set best_miss $miss
        set best [list $tap $size]
      }
    }
    $input disconnect
  }
  set reach $saved_reach
  if { $best == "" } {
    error "Clock: no free tap within $group_reach um runs $early_min ps or more ahead for $name."
  }
  lassign $best best best_size
  $buffer swapMaster [[ord::get_db] findMaster $best_size]
  if { $gate } {
    $buffer setLocation {*}[[[$best getFirstOutput] getInst] getLocation]
  }
  $input connect $best
  lappend used $best
  puts "Clock: $name tried $planned feeder and [expr { [llength $candidates] - $planned }] nearby taps, ahead $tried ps, kept $best_size [format %.1f $best_miss] ps off"
}

# Latencies as built, against the registers' mean as it now stands
estimate_parasitics -placement
set means [dict create]
dict for {source tree} $trees {
  set root [lindex $tree 0]
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if { $clock == "NULL" || [$clock getNet] == "NULL" || [lsearch -exact $hung $clock] >= 0 } {
      continue
    }
    if { [[$inst getMaster] getType] != "BLOCK" && [ssbm_clock_source $clock] == $source } {
      set sum [expr { $sum + [tree_latency [pin_name $clock] $root] }]
      incr count
    }
  }
  dict set means $source [expr { $sum / max($count, 1) }]
}
set report [open $::env(REPORTS_DIR)/early_taps.rpt w]
puts $report [format "%-64s %8s %8s %8s" sink mean_ps sink_ps ahead_ps]
foreach iterm $timed_pins {
  set source [ssbm_clock_source $iterm]
  set root    [lindex [dict get $trees $source] 0]
  set mean    [dict get $means $source]
  set latency [tree_latency [pin_name $iterm] $root]
  puts $report [format "%-64s %8.1f %8.1f %8.1f" [pin_name $iterm] $mean $latency [expr { $mean - $latency }]]
}
close $report
puts "Clock: [llength $hung] early sinks hung on the register trees behind [llength $groups] buffers"

# Supplies of the new buffers
global_connect

# ----------------------------------------------------------------------------
# Scan chains in clock order
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_reorder.tcl

# ----------------------------------------------------------------------------
# Timing repair with the tree in place
# ----------------------------------------------------------------------------

# The macros' timing views are typical only, so hold into their pins is
# repaired with a margin above the registers' own. The pin's uncertainty
# takes the place of the clock's, so it holds both.
set macro_hold [expr { $::env(SSBM_CLOCK_HOLD_UNCERTAINTY_PS) + $::env(SSBM_MACRO_HOLD_MARGIN_PS) }]
set macro_clocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [lsearch -exact {clk wclk rclk} [[$iterm getMTerm] getName]] >= 0 } {
      lappend macro_clocks [pin_name $iterm]
    }
  }
}
set_clock_uncertainty -hold $macro_hold [get_pins $macro_clocks]
puts "Clock: hold uncertainty $macro_hold ps on [llength $macro_clocks] macro clock pins"

# The macros' views ask 50 ps of hold, and with buffers alone each repaired
# macro input took 2.4 of them (run layout_r31). The kit's delay cells
# (HB1xp67 to HB4xp67, which the platform bars with every *xp* cell) are
# freed for this repair only, so that port buffering and the later repairs
# keep to buffers.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
