# ============================================================================
# def_netlist.tcl : logic netlist of a layout DEF
# ============================================================================

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(DEF_FILE)

# Taps, end caps and fill carry no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VERILOG_FILE)
