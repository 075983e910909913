# ============================================================================
# ssbm_fast.toml : sign-off of the ssbm block at the 1.65 GHz grade (clk_core 606 ps)
# ============================================================================

include = ["signoff/ssbm_fast.limits.toml", "signoff/ssbm_power.toml", "signoff/ssbm_block.toml"]

design = "designs/ssbm_fast.json"

# A run can judge a copy of the results (-D layout=... -D synth=...)
[vars]
synth  = "build/synth"
layout = "build/layout"

[files]
synth = "$synth/ssbm.v"
def   = "$layout/ssbm_final.def"
gds   = "$layout/ssbm_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/ssbm_fast_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/ssbm_fast_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["sdc/ssbm_fast_capture.sdc"]
