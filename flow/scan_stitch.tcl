# ============================================================================
# scan_stitch.tcl : scan chains by location after global placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set chains $::env(SSBM_SCAN_CHAINS)
set limit  $::env(SSBM_SCAN_MAX_FLOPS)

# Position along a Hilbert curve over a 1024 x 1024 grid of the die, so that
# equal slices of the sorted flops are compact patches
proc hilbert_index { x y } {
  set side 1024
  set index 0
  for { set s [expr { $side / 2 }] } { $s > 0 } { set s [expr { $s / 2 }] } {
    set rx [expr { ($x & $s) > 0 }]
    set ry [expr { ($y & $s) > 0 }]
    set index [expr { $index + $s * $s * ((3 * $rx) ^ $ry) }]
    if { $ry == 0 } {
      if { $rx == 1 } {
        set x [expr { $s - 1 - $x }]
        set y [expr { $s - 1 - $y }]
      }
      set swap $x
      set x $y
      set y $swap
    }
  }
  return $index
}

proc is_sync_first_stage { inst } {
  return [regexp {u_sync[^.]*\.stage\[0\]} [ssbm_plain_name $inst]]
}

# ----------------------------------------------------------------------------
# Scan flops by domain, in curve order
# ----------------------------------------------------------------------------

set scale_x [expr { 1023.0 / ([$die xMax] - [$die xMin]) }]
set scale_y [expr { 1023.0 / ([$die yMax] - [$die yMin]) }]
set domains [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH*_ASAP7_75t_* [[$inst getMaster] getName]] } {
    continue
  }
  set source [ssbm_clock_source [$inst findITerm CLK]]
  if { $source == "none" } {
    error "Scan: [ssbm_plain_name $inst] has no clock from an OCC."
  }
  lassign [$inst getLocation] x y
  set key [hilbert_index [expr { int(($x - [$die xMin]) * $scale_x) }] \
    [expr { int(($y - [$die yMin]) * $scale_y) }]]
  dict lappend domains $source [list $key $inst]
}

# ----------------------------------------------------------------------------
# Chains per domain, in proportion to its flops
# ----------------------------------------------------------------------------

set total   0
set largest ""
dict for {source flops} $domains {
  incr total [llength $flops]
  if { $largest == "" || [llength $flops] > [llength [dict get $domains $largest]] } {
    set largest $source
  }
}
set shares [dict create]
set given 0
dict for {source flops} $domains {
  set count [llength $flops]
  set share [expr { max(int(ceil(double($count) / $limit)), int(round(double($chains) * $count / $total))) }]
  dict set shares $source $share
  incr given $share
}
dict set shares $largest [expr { [dict get $shares $largest] + $chains - $given }]

# ----------------------------------------------------------------------------
# Cut each domain's curve into equal chains
# ----------------------------------------------------------------------------

set built {}
dict for {source flops} $domains {
  set ordered [lmap entry [lsort -integer -index 0 $flops] {lindex $entry 1}]
  set share [dict get $shares $source]
  set count [llength $ordered]
  for { set chain 0 } { $chain < $share } { incr chain } {
    set first [expr { $chain * $count / $share }]
    set last  [expr { ($chain + 1) * $count / $share - 1 }]
    set members [lrange $ordered $first $last]
    # Too many flops for the chains leaves the chains balanced and over the
    # limit, which the floorplan check then fails, so the layout goes on
    if { [llength $members] > $limit } {
      puts "Scan: a $source chain holds [llength $members] flops, over $limit"
    }

    # A chain must not end on a synchronizer's first stage: the nearest
    # other flop is moved to the tail
    if { [is_sync_first_stage [lindex $members end]] } {
      set k [expr { [llength $members] - 2 }]
      while { $k >= 0 && [is_sync_first_stage [lindex $members $k]] } {
        incr k -1
      }
      if { $k < 0 } {
        error "Scan: a $source chain holds only synchronizer first stages."
      }
      set members [concat [lreplace $members $k $k] [list [lindex $members $k]]]
    }

    set sum_x 0.0
    foreach inst $members {
      set sum_x [expr { $sum_x + [lindex [$inst getLocation] 0] }]
    }
    lappend built [list [expr { $sum_x / [llength $members] }] $source $members]
  }
}

# ----------------------------------------------------------------------------
# Stitch, chains ordered west to east like the south ports
# ----------------------------------------------------------------------------

set gates [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^g_scan_out\[(\d+)\]\.u_scan_out\.u_gate$} [ssbm_plain_name $inst] -> index] } {
    dict set gates $index $inst
  }
}
if { [dict size $gates] != $chains } {
  error "Scan: found [dict size $gates] scan output gates, expected $chains."
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set order  [open $::env(REPORTS_DIR)/scan_chains_order.txt w]
puts $report [format "%-6s %-11s %6s  %-s" chain domain flops "first / last"]

set index 0
foreach entry [lsort -real -index 0 $built] {
  lassign $entry centre source members
  # The gate is a kept kit cell, which is freed for the reconnection only
  set gate   [dict get $gates $index]
  set tail_a [$gate findITerm A]
  set head   [$tail_a getNet]
  $gate setDoNotTouch 0
  $tail_a disconnect

  set previous $head
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
      $qn connect $previous
    }
  }
  $tail_a connect $previous
  $gate setDoNotTouch 1

  # The chain's first flop becomes the latest-clocked one of the chain
  # once the chains are reordered after the tree, and the port gives it
  # hold only against the tree's mean arrival. Three buffers at the port add
  # about 25 ps at the fast corner to a path with 4 ns to spare.
  if { [llength [$head getBTerms]] == 1 } {
    ssbm_buffer_port $block $head "scan_in_$index" 3
  }
  set out_net [[$gate findITerm Y] getNet]
  if { [llength [$out_net getBTerms]] == 1 } {
    ssbm_buffer_port $block $out_net "scan_out_$index"
  }

  set domain [string range $source 6 end]
  puts $report [format "%-6d %-11s %6d  %s / %s" $index $domain [llength $members] \
    [ssbm_plain_name [lindex $members 0]] [ssbm_plain_name [lindex $members end]]]
  foreach inst $members {
    puts $order "$index $domain [ssbm_plain_name $inst]"
  }
  incr index
}
close $report
close $order

# Supplies of the port buffers
global_connect

puts "Scan: $total flops in $chains chains, [dict size $domains] domains"
