# ============================================================================
# views.tcl : hand-off views of the final layout, one corner a session
# ============================================================================

# With several corners loaded, the fast view took the slow clock-to-output,
# so each corner's Liberty is written in a session of its own. The SDC is
# the functional mode's, flattened, without set_driving_cell, because the
# timing model would count the port driver into every arc.

set corner $::env(CORNER_NAME)
set views  $::env(VIEWS_DIR)
set libs   $::env(PLATFORM_DIR)/lib/NLDM
set suffix [dict get {slow SS typical TT fast FF} $corner]

foreach vt {LVT SLVT} {
  foreach file [lsort [glob $libs/asap7sc7p5t_*_${vt}_${suffix}_nldm_*.lib*]] {
    if { ![string match *FAKE* $file] } {
      read_liberty $file
    }
  }
}
foreach name {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $libs/$name.lib
}
read_db $::env(ODB_FILE)

# Functional constraints without the port drivers
set source [open $::env(FUNC_SDC)]
set target [open $views/ssbm_func_views.sdc w]
foreach line [split [read $source] \n] {
  if { ![string match "set_driving_cell*" [string trim $line]] } {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $views/ssbm_func_views.sdc

# Parasitics and timing model
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/ssbm_$corner.spef
read_spef $views/ssbm_$corner.spef
write_timing_model -library_name ssbm_$corner $views/ssbm_$corner.lib

# Corner-free views once
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/ssbm.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/ssbm.v
}
