# ============================================================================
# common.tcl : names, scan flops and clock domains
# ============================================================================

set ::ssbm_scan_master SDFHx1_ASAP7_75t_L

# Instance names as written in the netlist, without the escapes of the
# database
proc ssbm_plain_name { inst } {
  return [string map {\\ ""} [$inst getName]]
}

# Every DFFHQN flop is scanned, except the OCCs' own flops, which must keep
# running while the chains shift. The reset synchronizers are DFFASRHQN and
# never match.
proc ssbm_scan_candidates { block } {
  set flops {}
  foreach inst [$block getInsts] {
    if { ![string match DFFHQN*_ASAP7_75t_* [[$inst getMaster] getName]] } {
      continue
    }
    if { [string match u_occ_* [ssbm_plain_name $inst]] } {
      continue
    }
    lappend flops $inst
  }
  return $flops
}

# OCC whose merged clock reaches a pin, through clock gates, buffers and
# inverters: u_occ_core, u_occ_rx, or "none"
proc ssbm_clock_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      return none
    }
    set output [$net getFirstOutput]
    if { $output == "NULL" } {
      return none
    }
    set driver [$output getInst]
    if { [regexp {^(u_occ_[a-z]+)\.u_merge$} [ssbm_plain_name $driver] -> occ] } {
      return $occ
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB|CKINV)} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}

# Cells that the RTL instantiates from the kit
proc ssbm_is_kit_cell { inst } {
  set master [[$inst getMaster] getName]
  set name   [ssbm_plain_name $inst]
  if { [string match ICG* $master] || [string match DFFASRHQN* $master] } {
    return 1
  }
  if { [regexp {^u_occ_[a-z]+\.u_merge$} $name] } {
    return 1
  }
  return [regexp {^g_scan_out\[\d+\]\.u_scan_out\.u_gate$} $name]
}
