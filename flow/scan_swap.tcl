# ============================================================================
# scan_swap.tcl : scan flops in place of plain flops
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set block   [ord::get_db_block]
set db      [ord::get_db]
set master  [$db findMaster $::ssbm_scan_master]
set scan_en [[$block findBTerm scan_en] getNet]

# The database cannot swap masters with different pins, so each flop is
# built anew under its own name. SI stays open until the chains are
# stitched after global placement.
set count 0
foreach flop [ssbm_scan_candidates $block] {
  set name [$flop getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  set dont_touch [$flop isDoNotTouch]
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block $master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  if { $dont_touch } {
    $scan_flop setDoNotTouch 1
  }
  incr count
}

puts "Scan: $count flops swapped to $::ssbm_scan_master"

# Clock gates of the synthesis come with their test enable tied low, and
# they must pass the shift clock to their registers, so their test enable
# takes scan_en as the RTL's own gates do. A macro's own gate keeps its tie,
# since the macros are on no chain, and so do the OCCs' gates, whose tie
# keeps the functional clock out of shift.
set rewired 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] || [ssbm_macro_gate $gate]
       || [string match u_occ_* [ssbm_plain_name $gate]] } {
    continue
  }
  set test [$gate findITerm SE]
  set net  [$test getNet]
  set tie  [expr { $net == "NULL" ? "NULL" : [$net getFirstOutput] }]
  if { $tie == "NULL" || ![string match TIELO* [[[$tie getInst] getMaster] getName]] } {
    continue
  }
  set kept [$gate isDoNotTouch]
  $gate setDoNotTouch 0
  $test disconnect
  $test connect $scan_en
  $gate setDoNotTouch $kept
  incr rewired
}
puts "Scan: $rewired clock gates take scan_en on their test enable"
