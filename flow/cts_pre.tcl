# ============================================================================
# cts_pre.tcl : early sinks taken off before the clock tree
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set block [ord::get_db_block]

# The tree builder would put the macros on a tree of their own, clocked well
# before the registers. Their clock pins, and those of the report's output
# flops, are taken off here and hung on the register tree afterwards at
# taps that clock them early.
set ::ssbm_early_pins {}

# Macro clock pins. A macro whose clock comes from a gate of its own hangs
# by that gate's clock pin, so the gate stays in front of it; its arrival is
# still timed at the macro's pins.
# Global placement leaves a macro's gate between its enable register and the
# macro, and the gated clock's wire then makes the macro late. The gate
# moves to just outside the macro's pin edge, and detailed placement after
# the tree legalizes it.
proc ssbm_place_at_pin { gate iterm } {
  set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
  set box     [$iterm getBBox]
  set outline [[$iterm getInst] getBBox]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { abs([$box xMin] - [$outline xMin]) < abs([$box xMax] - [$outline xMax]) } {
    set x [expr { [$outline xMin] - 4 * $dbu }]
  } else {
    set x [expr { [$outline xMax] + 2 * $dbu }]
  }
  set kept [$gate isDoNotTouch]
  $gate setDoNotTouch 0
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $gate setDoNotTouch $kept
}

# A register file's clock pin takes 25 fF, which an ICGx1 drove at 311 to
# 315 ps of slew at SS against the library's 320 (release 1.2.1). Each
# macro's own gate is therefore an ICGx2, for the 10% margin that the plan
# asks.
set macro_gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]

proc ssbm_size_gate { gate master } {
  set kept [$gate isDoNotTouch]
  $gate setDoNotTouch 0
  $gate swapMaster $master
  $gate setDoNotTouch $kept
}

set gates {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set source [ssbm_clock_source $iterm]
    if { $source == "none" } {
      continue
    }
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if { [string match ICG* [[$driver getMaster] getName]] && [ssbm_macro_gate $driver] } {
      if { [lsearch -exact $gates $driver] < 0 } {
        lappend gates $driver
        ssbm_place_at_pin $driver $iterm
        ssbm_size_gate $driver $macro_gate_master
        set pins [lmap load [[$iterm getNet] getITerms] {expr { [$load isInputSignal] ? $load : [continue] }}]
        lappend ::ssbm_early_pins [list [$driver findITerm CLK] $source $pins]
      }
    } else {
      lappend ::ssbm_early_pins [list $iterm $source [list $iterm]]
    }
  }
}

# Flops that drive the report outputs, through port buffers
foreach bterm [$block getBTerms] {
  if { ![string match rpt_* [$bterm getName]] || [$bterm getIoType] != "OUTPUT" } {
    continue
  }
  set net [$bterm getNet]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set output [$net getFirstOutput]
    if { $output == "NULL" } {
      break
    }
    set driver [$output getInst]
    set clock [$driver findITerm CLK]
    if { $clock != "NULL" } {
      lappend ::ssbm_early_pins [list $clock [ssbm_clock_source $clock] [list $clock]]
      break
    }
    if { ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] } {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}

# A macro's clock gate is a kept kit cell, which the database will not
# rewire while it is kept
foreach entry $::ssbm_early_pins {
  set iterm [lindex $entry 0]
  set inst  [$iterm getInst]
  set kept  [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $inst setDoNotTouch $kept
}
puts "Clock: [llength $gates] macro clock gates sized to [$macro_gate_master getName]"
puts "Clock: [llength $::ssbm_early_pins] early sinks taken off before the tree"
