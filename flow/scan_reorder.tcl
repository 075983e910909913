# ============================================================================
# scan_reorder.tcl : chains reordered along the clock tree
# ============================================================================

# Sourced by cts_post.tcl, which defines tree_latency and the OCC roots.
# Each chain keeps its flops and ports. Its flops are grouped by the leaf
# net of the tree that clocks them, and the groups go in the order of a
# depth-first walk of the tree, siblings in order of falling latency. Most
# hops then join flops of one leaf, and the rest join leaves that part
# near the bottom of the tree, so that little clock path is left outside
# the common part for the derates to act on. Ordering by latency alone
# (release 1.1) joined leaves that part at the root, and 2,329 scan inputs
# took hold buffers (run layout_r29).

set order_file $::env(REPORTS_DIR)/scan_chains_order.txt

proc is_sync_first_stage { inst } {
  return [regexp {u_sync[^.]*\.stage\[0\]} [ssbm_plain_name $inst]]
}

# Scan inputs that a net reaches, through buffers and the inverter pairs
# that repair puts on long wires
proc scan_loads { net { inverted 0 } } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [[$iterm getMTerm] getName] == "SI" } {
      if { !$inverted } {
        lappend found $iterm
      }
    } elseif { [regexp {^(BUF|HB|INV)} $master] && ![$inst isDoNotTouch] } {
      set flip [expr { $inverted ^ [string match INV* $master] }]
      set found [concat $found [scan_loads [[$inst findITerm Y] getNet] $flip]]
    }
  }
  return $found
}

# Chains as the database holds them, traced from each scan input, so that
# a second run of this stage finds the same chains
set members [dict create]
set domains [dict create]
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    continue
  }
  set loads [scan_loads [$bterm getNet]]
  while { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    dict lappend members $index $inst
    set loads [scan_loads [[$inst findITerm QN] getNet]]
  }
  if { [llength $loads] > 1 } {
    error "Scan: chain $index forks after [llength [dict get $members $index]] flops."
  }
  dict set domains $index [string range [ssbm_clock_source [[lindex [dict get $members $index] 0] findITerm CLK]] 6 end]
}

set gates [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^g_scan_out\[(\d+)\]\.u_scan_out\.u_gate$} [ssbm_plain_name $inst] -> index] } {
    dict set gates $index $inst
  }
}

# Rank of every net of each tree in a depth-first walk
proc tree_ranks { root_inst } {
  set root  "[$root_inst getName]/Y"
  set ranks [dict create]
  set stack [list [[$root_inst findITerm Y] getNet]]
  while { $stack != {} } {
    set net   [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if { [dict exists $ranks [$net getName]] } {
      continue
    }
    dict set ranks [$net getName] [dict size $ranks]
    set children {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|HB)} $master] } {
        set out Y
      } elseif { [string match ICG* $master] && [[$iterm getMTerm] getName] == "CLK" } {
        set out GCLK
      } else {
        continue
      }
      set child [[$inst findITerm $out] getNet]
      if { $child != "NULL" } {
        lappend children [list [tree_latency "[$inst getName]/$out" $root] $child]
      }
    }
    # The stack pops the last pushed first, so the latest sibling goes last
    foreach entry [lsort -real -increasing -index 0 $children] {
      lappend stack [lindex $entry 1]
    }
  }
  return $ranks
}

set ranks [dict create]
foreach domain [lsort -unique [dict values $domains]] {
  dict set ranks $domain [tree_ranks [$block findInst "u_occ_$domain.u_merge"]]
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set order  [open $order_file w]
puts $report [format "%-6s %-11s %6s  %-s" chain domain flops "first / last"]
set freed 0

foreach index [lsort -integer [dict keys $members]] {
  set flops [dict get $members $index]
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set tree_rank [dict get $ranks [dict get $domains $index]]
  set keyed {}
  dict for {leaf group} $leaves {
    if { ![dict exists $tree_rank $leaf] } {
      error "Scan: leaf net $leaf of chain $index is not on the tree of u_occ_[dict get $domains $index]."
    }
    lappend keyed [list [dict get $tree_rank $leaf] $group]
  }
  set sorted [concat {*}[lmap entry [lsort -integer -increasing -index 0 $keyed] {lindex $entry 1}]]

  # A chain must not end on a synchronizer's first stage
  if { [is_sync_first_stage [lindex $sorted end]] } {
    set k [expr { [llength $sorted] - 2 }]
    while { $k >= 0 && [is_sync_first_stage [lindex $sorted $k]] } {
      incr k -1
    }
    set sorted [concat [lreplace $sorted $k $k] [list [lindex $sorted $k]]]
  }

  # Rewire: the chain's input net to the first SI, each QN to the next SI,
  # the last QN to the scan output gate. The gate is kept and freed only for
  # the change.
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set old_nets {}
  foreach inst $flops {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  set previous $head
  foreach inst $sorted {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set gate [dict get $gates $index]
  set tail [$gate findITerm A]
  $gate setDoNotTouch 0
  lappend old_nets [$tail getNet]
  $tail disconnect
  $tail connect $previous
  $gate setDoNotTouch 1

  # Buffers and inverters that fed only scan inputs now drive nothing
  foreach net [lsort -unique $old_nets] {
    while { $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      set driver [[lindex [$net getITerms] 0] getInst]
      if { ![regexp {^(BUF|INV)} [[$driver getMaster] getName]] || [$driver isDoNotTouch] } {
        break
      }
      set upstream [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr freed
      set net $upstream
    }
  }

  puts $report [format "%-6d %-11s %6d  %s / %s" $index [dict get $domains $index] [llength $sorted] \
    [ssbm_plain_name [lindex $sorted 0]] [ssbm_plain_name [lindex $sorted end]]]
  foreach inst $sorted {
    puts $order "$index [dict get $domains $index] [ssbm_plain_name $inst]"
  }
}
close $report
close $order
puts "Scan: [dict size $members] chains ordered by a walk of the clock tree, $freed cells freed"
