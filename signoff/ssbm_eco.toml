# ============================================================================
# ssbm_eco.toml : sign-off of release 1.2.1, the metal-only clock change
# ============================================================================

include = ["signoff/ssbm.limits.toml", "signoff/ssbm_power.toml", "signoff/ssbm_block.toml"]

[vars]
synth  = "build/synth"
layout = "build/layout"

# Release 1.2.1's own files, written by the clock ECO stage. Release 1.2's
# keep their names and are judged by ssbm.toml.
[files]
synth = "$synth/ssbm.v"
def   = "$layout/ssbm_eco_final.def"
gds   = "$layout/ssbm_eco_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The start is release 1.2's final DEF as make rebuilds it, copied before the
# change. The check holds every layer that it names unchanged. The change
# adds wire on M6 and M7 only (stubs on three gates' clock wires), so every
# other metal and via layer is named.
[frozen]
start  = "$layout/eco/start.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "logic", "base_layers"]
layers = ["M1", "M2", "M3", "M4", "M5", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9", "Pad"]
reason = "release 1.2 is frozen, so its clock pins are moved in metal only, on the routed database"

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
