# ============================================================================
# floorplan.mk : floorplan, macros, taps and power grid settings
# ============================================================================

# Cells, spare cells and macros over the core at the start, scan flops
# counted. The core's height is that of the west macro column. Its width is
# that of release 1.2.1 (3,902 sites, 210.71 um), where the netlist of the
# time filled it to 66%, so that both grades drop into the same slot. The
# floorplan stage counts scan flops by an estimate of the swap, which read
# 66.50% where the floorplan DEF holds 66.46% (layout_r45), so its gate
# allows SSBM_UTIL_ESTIMATE beyond the window. The floorplan check judges
# the window itself on the DEF.
export SSBM_CORE_SITES     = 3902
export SSBM_START_UTIL     = 0.66
export SSBM_UTIL_TOLERANCE = 0.005
export SSBM_UTIL_ESTIMATE  = 0.001
export SSBM_ASPECT_MIN   = 1.0
export SSBM_ASPECT_MAX   = 1.5
export SSBM_CORE_MARGIN  = 2.16
export SSBM_MACRO_GAP    = 2.16
export SSBM_CHANNEL      = 30.0
export SSBM_RF_CHANNEL   = 20.0
export SSBM_FFT_CHANNEL  = 30.0

# Ports at eight tracks, macros kept clear of the west and east pin groups
export SSBM_PIN_PITCH     = 0.384
export SSBM_PIN_CLEARANCE = 4.0

export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan_pre.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

export REMOVE_ABC_BUFFERS  = 1
export TIE_SEPARATION      = 5

# ----------------------------------------------------------------------------
# Macros, taps and power grid
# ----------------------------------------------------------------------------

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# Hold buffers at the macro pins: soft keep-out along the pin edge
export SSBM_PIN_KEEPOUT = 6.0

# Row pieces shorter than this get no tap and are removed
export SSBM_ROW_MIN_WIDTH = 14.0

export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL      = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/bumps.tcl

# Flip-chip bump pads of each rail on M9
export SSBM_BUMP_PITCH = 50.0
export SSBM_BUMP_SIZE  = 16.0
