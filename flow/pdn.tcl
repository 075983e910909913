# ============================================================================
# pdn.tcl : power grid from M1 rails to the M9 bump mesh
# ============================================================================

source $::env(FLOW_DIR)/floorplan_plan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set cx0   [expr { double([$core xMin]) / $dbu }]
set cy0   [expr { double([$core yMin]) / $dbu }]
set cx1   [expr { double([$core xMax]) / $dbu }]
set cy1   [expr { double([$core yMax]) / $dbu }]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid, block pins on M9
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Added straps over the lanes and register files
# The west part holds every register file and both lanes. M5 straps are
# doubled over its width and M6 straps over the two lane bands.
set west_width [ssbm_west_part_width $block]
set m5_count   [expr { int($west_width / 5.4) }]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
  -offset [expr { 0.3 + 2.7 }] -number_of_straps $m5_count

set band   [ssbm_lane_band_height $block]
set m6_count [expr { int($band / 5.4) }]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
  -offset [expr { 0.513 + 2.7 }] -number_of_straps $m6_count
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
  -offset [expr { 0.513 + 2.7 + 5.4 * floor(($cy1 - $cy0 - $band) / 5.4) }] -number_of_straps $m6_count

# Upper mesh
# Sign-off read 3.5% on VDD and 3.9% on VSS at register files near the die
# edges with 1.6 um M8 and M9 straps every 8 um and M7 every 12.5 um. M8 and
# M9 straps are now at M8's widest (2 um) every 6 um, and M7 every 6.25 um.
# Each rail then has two or three M9 straps under every 16 um bump pad.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 6.25 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids: M5 straps over the M4 supply pins
# ----------------------------------------------------------------------------

foreach master {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} {
  define_pdn_grid -name macro_$master -voltage_domains CORE -macro \
    -cells $master -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid macro_$master -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
  add_pdn_connect -grid macro_$master -layers {M4 M5}
  add_pdn_connect -grid macro_$master -layers {M5 M6}
}
