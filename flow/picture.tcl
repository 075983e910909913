# ============================================================================
# picture.tcl : layout picture from a DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  if { ![string match *SRAM* $lef] } {
    read_lef $lef
  }
}
foreach name {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$name.lef
}
read_def $::env(DEF_FILE)

# Cells, macros, blockages and pins, without wires, grid and fill. The view
# settings need the GUI, which runs the procedure and closes.
proc ssbm_picture { } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  # Spare cells in the first highlight colour, so that their groups stand
  # out from the logic around them
  select -type Inst -name spare_* -highlight 0
  set block  [ord::get_db_block]
  set height [expr { double([[$block getDieArea] dy]) / [$block getDbUnitsPerMicron] }]
  save_image -resolution [expr { $height / 2000.0 }] $::env(PNG_FILE)
}

gui::show ssbm_picture false
