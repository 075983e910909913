# ============================================================================
# floorplan_pre.tcl : kept kit cells and the core outline
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Kit cells of the RTL
# ----------------------------------------------------------------------------

# The OCC gates and merge, the clock gates, the reset synchronizers and the
# scan output gates are instantiated by the RTL and must stay as written.
set kept 0
foreach inst [$block getInsts] {
  if { [ssbm_is_kit_cell $inst] } {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "Floorplan: $kept kit cells kept"

# ----------------------------------------------------------------------------
# Core outline
# ----------------------------------------------------------------------------

proc master_area { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# Areas
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + [master_area $master] }]
  } else {
    set cell_area [expr { $cell_area + [master_area $master] }]
  }
}

# Scan flops are swapped in after the floorplan, so their area is counted now
set scan_master [$db findMaster $::ssbm_scan_master]
set scan_delta  0.0
foreach inst [ssbm_scan_candidates $block] {
  set scan_delta [expr { $scan_delta + [master_area $scan_master] - [master_area [$inst getMaster]] }]
}

# Grid and the west column of three 256x256 macros
set ram       [$db findMaster fakeram7_256x256]
set ram_h     [expr { double([$ram getHeight]) / $dbu }]
set gap       $::env(SSBM_MACRO_GAP)
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set row_h     [expr { double([$site getHeight]) / $dbu }]
set site_w    [expr { double([$site getWidth]) / $dbu }]
set stack_h   [expr { 3 * $ram_h + 2 * $gap }]

# The core is as high as the west column of 256x256 macros, rounded up to
# whole rows. Its width is fixed in whole sites, so that the outline and the
# pins stay those of the released block, and the starting utilization is
# checked against its window below.
source $::env(FLOW_DIR)/spare_cells.tcl
set core_h [expr { ceil($stack_h / $row_h - 1e-6) * $row_h }]
set core_w [expr { $::env(SSBM_CORE_SITES) * $site_w }]
set spare_area [ssbm_spare_area $core_w $core_h]
set util   [expr { ($cell_area + $scan_delta + $spare_area + $macro_area) / ($core_w * $core_h) }]
set aspect [expr { $core_h / $core_w }]

puts [format "Floorplan: cells %.1f um2 (scan %.1f, spares %.1f), macros %.1f um2" \
  [expr { $cell_area + $scan_delta + $spare_area }] $scan_delta $spare_area $macro_area]
puts [format "Floorplan: core %.2f x %.2f um at %.2f%%, aspect %.3f" \
  $core_w $core_h [expr { 100 * $util }] $aspect]

if { abs(fmod($core_h / $row_h + 0.5, 1.0) - 0.5) > 1e-6 || abs(fmod($core_w / $site_w + 0.5, 1.0) - 0.5) > 1e-6 } {
  error [format "Floorplan: core %.2f x %.2f um is off the %.3f x %.3f um site grid." \
    $core_w $core_h $site_w $row_h]
}
if { $core_h < $stack_h } {
  error [format "Floorplan: core height %.2f um is below the macro column's %.2f um." $core_h $stack_h]
}
if { $aspect < $::env(SSBM_ASPECT_MIN) || $aspect > $::env(SSBM_ASPECT_MAX) } {
  error [format "Floorplan: core aspect %.3f is outside %s to %s." \
    $aspect $::env(SSBM_ASPECT_MIN) $::env(SSBM_ASPECT_MAX)]
}
set util_window [expr { $::env(SSBM_UTIL_TOLERANCE) + $::env(SSBM_UTIL_ESTIMATE) }]
if { abs($util - $::env(SSBM_START_UTIL)) > $util_window } {
  error [format "Floorplan: starting utilization %.2f%% is more than %.1f points from %.0f%%." \
    [expr { 100 * $util }] [expr { 100 * $util_window }] [expr { 100 * $::env(SSBM_START_UTIL) }]]
}

set margin $::env(SSBM_CORE_MARGIN)
set ::env(CORE_AREA) [list $margin $margin [expr { $margin + $core_w }] [expr { $margin + $core_h }]]
set ::env(DIE_AREA)  [list 0 0 [expr { 2 * $margin + $core_w }] [expr { 2 * $margin + $core_h }]]
