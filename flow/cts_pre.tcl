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

# Macro clock pins
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set source [ssbm_clock_source $iterm]
    if { $source != "none" } {
      lappend ::ssbm_early_pins [list $iterm $source]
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
      lappend ::ssbm_early_pins [list $clock [ssbm_clock_source $clock]]
      break
    }
    if { ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] } {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}

foreach entry $::ssbm_early_pins {
  [lindex $entry 0] disconnect
}
puts "Clock: [llength $::ssbm_early_pins] early sinks taken off before the tree"
