# ============================================================================
# synth.tcl : gatesyn synthesis of ssbm, ASAP7 LVT slow corner
# ============================================================================
#
# gatesyn tools/synth.tcl LANES OUT_DIR THREADS, from the project's root

lassign $argv lanes out_dir threads
file mkdir $out_dir
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The slow-corner list comes from the Makefile. Its first library sets the
# units (ps, fF), so the macros' views stand last.
foreach lib $::env(SSBM_LIBS) {
  read_liberty $lib
}

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef [list $lef_dir/fakeram7_256x256.lef $lef_dir/fakeregfile_128x64.lef $lef_dir/fakeregfile_64x64.lef]
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops come only from the
# layout's scan swap, and clock gates from the RTL and the gating below,
# which takes ICGx1 alone. The platform's small-drive cells stay barred as
# in the router's repair.
set_dont_use {DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *x1p*_ASAP7* *xp*_ASAP7*}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set sources {}
set list_file [open rtl/files.f]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
    lappend sources $line
  }
}
close $list_file

read_rtl -top ssbm -parameter LANES=$lanes {*}$sources

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# Registers keep their names, polarity and count, so that sign-off's RTL
# comparison can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

link_design ssbm

# Kit cells that the RTL instantiates (OCC gates and merge, reset
# synchronizers, scan output gates, clock gates) are never resized or
# removed
set kit_cells [get_cells -filter "ref_name =~ *_ASAP7_75t_*" *]
set_dont_touch $kit_cells
puts "kit cells kept: [llength $kit_cells]"

read_sdc -read_dir /opt/signoff sdc/ssbm_flow.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Banks of eight or more register bits that share an enable get a clock
# gate in place of a feedback multiplexer on each bit. Their test enable
# comes tied low, and the layout's scan swap connects it to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8

# One build's area moves by about 1% with the seed, which is more than the
# start utilization's tolerance, so the best of three seeds by the estimate
# stands.
synthesize -effort high -tries 3 -stages $out_dir/stages

write_netlist $out_dir/ssbm.v
write_register_record -flat $out_dir/ssbm.registers.tsv

report_results                     > $out_dir/ssbm.results.rpt
report_cell_usage -flat            > $out_dir/ssbm.cells.rpt
report_checks -path_count 20       > $out_dir/ssbm.timing.rpt
report_estimate -path_count 4      > $out_dir/ssbm.estimate.rpt
report_check_types -violators      > $out_dir/ssbm.electrical.rpt
report_self_check                  > $out_dir/ssbm.selfcheck.rpt
