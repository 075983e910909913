# ============================================================================
# config.mk : layout flow settings of ssbm on asap7
# ============================================================================

FLOW_DIR     := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = ssbm
export DESIGN_NICKNAME = ssbm
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

SSBM_NETLIST  ?= $(PROJECT_ROOT)/build/synth/ssbm.v
SSBM_FLOW_SDC ?= $(PROJECT_ROOT)/sdc/ssbm_flow.sdc

export SYNTH_NETLIST_FILES = $(SSBM_NETLIST)
export SDC_FILE            = $(SSBM_FLOW_SDC)
export SSBM_FLOW_SDC
export FLOW_DIR

MACRO_NAMES = fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64
MACRO_LEFS  = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
MACRO_LIBS  = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT gives the flops and clock buffers, SLVT is left to repair
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The platform bars every scan flop and clock gate. Scan flops are freed so
# that repair can size them, and DFFHQx4 is barred because it has no scan
# twin. The platform's config.mk assigns this list after this file, which
# the override keeps from taking effect.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFL*

# Wire RC of the platform, with the clock on M5 and values for M8 and M9
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl

# ----------------------------------------------------------------------------
# Routing layers and repair margins, read from the floorplan on
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER     = M7

# Hold into the SRAM input pins at the fast corner came to +0.5 ps in
# sign-off with a margin of 10 ps (run layout_r17), so those pins keep 15.
# Register paths are repaired to 5 ps, and the routed database's ECO takes
# any endpoint that routing leaves below that.
# Setup at SS read 11.8 ps at global route and -1.1 ps from the routed
# extraction on one transform path (run layout_r34), so repair keeps 10 ps
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 5
export TNS_END_PERCENT    = 100
export SSBM_CLOCK_HOLD_UNCERTAINTY_PS = 8
export SSBM_MACRO_HOLD_MARGIN_PS      = 10

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/finish.mk
