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

# A clock gate whose gated clock reaches macro pins and nothing else
proc ssbm_macro_gate { gate } {
  set net [[$gate findITerm GCLK] getNet]
  if { $net == "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] != "BLOCK" } {
      return 0
    }
  }
  return 1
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

# The flow's port buffering skips a port whose loads include kept kit
# cells, such as the scan output gates and the reset synchronizers, so such
# ports are buffered here. A buffer stands at the port and takes over the
# port's side of the net; an input can take several in a row.
proc ssbm_buffer_port { block port_net name { stages 1 } } {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set bterm  [lindex [$port_net getBTerms] 0]
  set core   [$block getCoreArea]
  set box    [$bterm getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) }]
  set input [expr { [$bterm getIoType] == "INPUT" }]
  set net $port_net
  for { set stage 1 } { $stage <= ($input ? $stages : 1) } { incr stage } {
    set suffix [expr { $stage == 1 ? "" : "_$stage" }]
    set buffer [odb::dbInst_create $block $master "${name}_port_buffer$suffix"]
    set inner  [odb::dbNet_create $block "${name}_port_net$suffix"]
    foreach iterm [$net getITerms] {
      if { $input && [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $inner
      $inst setDoNotTouch $kept
    }
    if { $input } {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
      set net $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
