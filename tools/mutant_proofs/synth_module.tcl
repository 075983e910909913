# ============================================================================
# synth_module.tcl : gatesyn synthesis of one module for a mutant proof
# ============================================================================
#
# gatesyn tools/mutant_proofs/synth_module.tcl TOP NETLIST STAGES THREADS
# LIST, with the libraries in SSBM_LIBS and the sources in the file LIST

lassign $argv top netlist stages threads list
set_thread_count $threads

foreach lib $::env(SSBM_LIBS) {
  read_liberty $lib
}

set sources {}
set list_file [open $list]
foreach line [split [read $list_file] \n] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $list_file

# A register file given as a model is built from registers, 8192 bits
set_memory_limit 16384
read_rtl -top $top {*}$sources

# Registers keep their names, polarity and count, as in the block's own
# synthesis, so that macro pins see the same values as in the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

link_design $top
set_dont_touch [get_cells -filter "ref_name =~ *_ASAP7_75t_*" *]

synthesize -stages $stages
write_netlist $netlist
