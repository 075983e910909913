# ============================================================================
# picture_change.tcl : close-up of the nets of a metal-only change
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

# NETS holds the changed nets, AREA the window in um. Cells and the
# changed nets' wires are drawn, every other net is left out.
proc ssbm_close_up { } {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Nets/*" visible false
  foreach name $::env(NETS) {
    select -type Net -name $name -highlight 0
  }
  lassign $::env(AREA) x0 y0 x1 y1
  save_image -area [list $x0 $y0 $x1 $y1] -resolution [expr { ($y1 - $y0) / 800.0 }] $::env(PNG_FILE)
}

gui::show ssbm_close_up false
