# ============================================================================
# ssbm.toml : sign-off configuration of the ssbm block, release 1.2
# ============================================================================

include = ["signoff/ssbm.limits.toml", "signoff/ssbm_power.toml", "signoff/ssbm_block.toml"]

# A run can judge a copy of the results (-D layout=... -D synth=...)
[vars]
synth  = "build/synth"
layout = "build/layout"

[files]
synth = "$synth/ssbm.v"
def   = "$layout/ssbm_final.def"
gds   = "$layout/ssbm_final.gds"
