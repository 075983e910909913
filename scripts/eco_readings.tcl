# ============================================================================
# eco_readings.tcl : gated macro pins as the flow's ECO and the check read them
# ============================================================================

# READING both_sdc : both corners loaded, the flow's constraints (the ECO's)
# READING fast_sdc : the fast corner alone, the flow's constraints
# READING both     : both corners loaded, one clock on its port, no SDC
# READING fast     : the fast corner alone, one clock, no SDC (the check's)
# Each prints the three pins and the first core register at the fast corner.
# WIRES=uncoupled reads the SPEF with its couplings left out, WIRES=none
# reads no SPEF.

set reading  $::env(READING)
set platform $::env(PLATFORM_DIR)
set libs     $platform/lib/NLDM
set corners  [expr { [string match both* $reading] ? {slow fast} : {fast} }]
set pins {
  u_fft.u_stage1.g_ram128.u_ram.u_macro/wclk
  u_rebuf.g_macro\[0\].u_ram.u_macro/rclk
  u_rebuf.g_macro\[0\].u_ram.u_macro/wclk
}

define_corners {*}$corners
foreach corner $corners {
  set suffix [expr { $corner == "slow" ? "SS" : "FF" }]
  foreach vt {LVT SLVT} {
    foreach file [lsort [glob $libs/asap7sc7p5t_*_${vt}_${suffix}_nldm_*.lib*]] {
      if { ![string match *FAKE* $file] } {
        read_liberty -corner $corner $file
      }
    }
  }
  foreach name {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty -corner $corner $libs/$name.lib
  }
}
read_db $::env(ODB_FILE)
source [file join [file dirname [info script]] .. flow common.tcl]

if { [string match *_sdc $reading] } {
  set ::clock_tree_built 1
  source $::env(SSBM_FLOW_SDC)
} else {
  create_clock -name clk_core -period 10000 [get_ports clk_core]
  set_case_analysis 0 [get_ports {clk_rx clk_shift}]
}
source [file join [file dirname [info script]] .. flow wire_rc.tcl]
set_propagated_clock [all_clocks]
set wires [expr { [info exists ::env(WIRES)] ? $::env(WIRES) : "all" }]
foreach corner $corners {
  if { $wires == "all" } {
    read_spef -corner $corner $::env(SPEF_FILE)
  } elseif { $wires == "uncoupled" } {
    read_spef -corner $corner -coupling_reduction_factor 0 $::env(SPEF_FILE)
  }
}
worst_slack -max

# Earliest arrival at the fast corner, as the ECO reads it, and the latest
# at the fast corner, as the check reads it
set block [ord::get_db_block]
set first_min 1e30
set first_max 1e30
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if { $clock == "NULL" || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
       || [ssbm_clock_source $clock] != "u_occ_core" } {
    continue
  }
  set pin [get_pins "[$inst getName]/CLK"]
  set first_min [expr { min($first_min, [get_property $pin arrival_min_rise]) }]
  set first_max [expr { min($first_max, [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]) }]
}
puts [format "READING %-8s %-9s first register  min %7.1f  max %7.1f" $reading $wires $first_min $first_max]
foreach name $pins {
  set pin [get_pins $name]
  set low  [get_property $pin arrival_min_rise]
  set high [get_property $pin arrival_max_rise]
  puts [format "READING %-8s %-9s %-44s min %7.1f  max %7.1f  min to first %5.1f" $reading $wires \
    [string map {\\ ""} $name] $low $high [expr { $low - $first_min }]]
}
