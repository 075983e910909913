# ============================================================================
# layout_tools.mk : place-and-route tool for the layout flow
# ============================================================================

# laypnr takes OpenROAD's command line and Tcl and runs the flow scripts.
# OpenROAD itself draws the layout pictures, since laypnr draws none and
# OpenROAD cannot read laypnr's databases (pictures go through a DEF).
LAYOUT_PNR_EXE     ?= $(shell command -v laypnr)
LAYOUT_OPENROAD    ?= $(shell command -v openroad)
