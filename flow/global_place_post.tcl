# ============================================================================
# global_place_post.tcl : OCCs at their pins, port buffers, scan chains
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]

# Each OCC stands just inside the edge by its functional clock pin, so that
# the port's net into the OCC stays short and the tree starts at the merge
# gate. Global placement spreads the OCC's cells along their many loads,
# hence they are gathered here and legalized by detailed placement.
foreach {occ port} {u_occ_core clk_core u_occ_rx clk_rx} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) }]
  set moved 0
  foreach inst [$block getInsts] {
    if { [string first "$occ." [ssbm_plain_name $inst]] == 0 } {
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "Clock: $moved cells of $occ gathered at $port"
}

# Ports without a port buffer
# The scan ports are left to the stitching, which changes their loads, and
# the clock ports to the tree.
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if { $net == "NULL" || [regexp {^(clk_|scan_in|scan_out)} $name]
       || [lsearch {POWER GROUND} [$bterm getSigType]] >= 0 } {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if { ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
      set bare 1
    }
  }
  if { $bare } {
    regsub -all {[^A-Za-z0-9]+} $name _ label
    ssbm_buffer_port $block $net $label
    incr buffered
  }
}
puts "Ports: $buffered buffered by hand"

source $::env(FLOW_DIR)/scan_stitch.tcl
