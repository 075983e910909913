# ============================================================================
# wire_rc.tcl : wire and via values for estimates and grid analysis
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis. Values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01

# The platform's clock estimate is 51 ohm/um. The tree is routed on M4 and
# above, so it is estimated on M5.
set_wire_rc -clock -layer M5
