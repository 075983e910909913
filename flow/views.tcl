# ============================================================================
# views.tcl : hand-off views of one corner and mode
# ============================================================================

# With several corners loaded, the fast view took the slow clock-to-output,
# so every corner runs in a session of its own, and every mode too.

set corner $::env(CORNER_NAME)
set mode   $::env(MODE_NAME)
set views  $::env(VIEWS_DIR)
set work   $::env(WORK_DIR)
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

# Parasitics, extracted once a corner
set spef $views/ssbm_$corner.spef
if { ![file exists $spef] } {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# Mode constraints without the port drivers
set flat    [open $work/ssbm_${mode}_flat.sdc]
set lines   [split [read $flat] \n]
close $flat
set drivers [lsearch -all -inline -regexp $lines {^\s*set_driving_cell}]
set model   [open $work/ssbm_${mode}_model.sdc w]
puts $model [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $model
set ::clock_tree_built 1
read_sdc $work/ssbm_${mode}_model.sdc

# Timing model
set names {func ssbm_$corner capture ssbm_capture_$corner}
if { [dict exists $names $mode] } {
  set library [subst [dict get $names $mode]]
  write_timing_model -library_name $library $views/$library.lib
}

# Clock arrival at the registers, drivers included as in sign-off. Sign-off
# times a budget from a register near the mean with its early or late
# arrival, so both means are kept beside the midway one.
foreach line $drivers {
  eval $line
}
set facts [open $work/latency_${mode}_$corner.tcl w]
foreach clock {clk_core clk_rx clk_shift} {
  set early {}
  set late  {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if { [string match fake* [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    # A pin that several clocks reach has one arrival for each
    with_output_to_variable text { report_arrival -digits 4 $pin }
    if { [regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> min max] && [string is double -strict $min] } {
      lappend early $min
      lappend late  $max
    }
  }
  set mean [mean_clock_arrival $clock]
  if { [llength $early] && $mean != 0 } {
    set early [expr { [tcl::mathop::+ {*}$early] / [llength $early] }]
    set late  [expr { [tcl::mathop::+ {*}$late] / [llength $late] }]
  } else {
    set early 0.0
    set late  0.0
  }
  puts $facts [list latency $clock [format %.2f $mean] [format %.2f $early] [format %.2f $late]]
}
puts $facts [list inputs_without_clocks [lsort -dictionary [lmap port [all_inputs -no_clocks] { get_full_name $port }]]]
close $facts

# Corner-free views once
if { $corner == "slow" && $mode == "func" } {
  write_abstract_lef -bloat_occupied_layers $views/ssbm.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/ssbm.v
}
