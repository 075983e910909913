# ============================================================================
# scan_reorder.tcl : chains reordered by clock leaf after the tree
# ============================================================================

# Sourced by cts_post.tcl, which defines tree_latency and the OCC roots.
# Each chain keeps its flops and ports. Its flops are grouped by the leaf
# net of the tree that clocks them, the groups go in order of falling clock
# latency, and the flops of a group in their stitching order. In shift no
# flop then captures much later than the flop that feeds it, so the hold
# buffers that the location order needed on the scan inputs fall away,
# while the wires stay inside the chain's patch.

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
    } elseif { [regexp {^(BUF|INV)} $master] && ![$inst isDoNotTouch] } {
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

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set order  [open $order_file w]
puts $report [format "%-6s %-11s %6s  %-s" chain domain flops "first / last"]
set freed 0

foreach index [lsort -integer [dict keys $members]] {
  set flops [dict get $members $index]
  set root   "u_occ_[dict get $domains $index].u_merge/Y"
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {leaf group} $leaves {
    set first [lindex $group 0]
    lappend keyed [list [tree_latency "[$first getName]/CLK" $root] $group]
  }
  set sorted [concat {*}[lmap entry [lsort -real -decreasing -index 0 $keyed] {lindex $entry 1}]]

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
puts "Scan: [dict size $members] chains ordered by clock leaf and latency, $freed cells freed"
