# ============================================================================
# ssbm_fast.limits.toml : limits of the 1.65 GHz grade
# ============================================================================

kind  = "block"
kit   = "asap7"

# Ceiling at twice the planned 85,000 cells, because synthesis settings
# alone move the count by half
cells = 170000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func", "shift", "capture"]
period_ns      = 0.606
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["clk_rx"]
modes          = ["func", "shift", "capture"]
period_ns      = 2.0345
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name           = ["clk_shift"]
modes          = ["func", "shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Samples and tags, launched on clk_rx
[[timing.port]]
name     = ["rx_*"]
modes    = ["func", "capture"]
input_ns = [0.080, 0.900]

# Report stream on clk_core
[[timing.port]]
name     = ["rpt_tready"]
modes    = ["func", "capture"]
input_ns = [0.0, 0.300]

[[timing.port]]
name      = ["rpt_*"]
modes     = ["func", "capture"]
output_ns = [0.0, 0.340]

# Scan and scan enable on clk_shift
[[timing.port]]
name      = ["scan_*"]
modes     = ["func", "shift", "capture"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every other port in shift mode is driven and strobed by the tester
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Chip-level driver and load at every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power.macro_mw]
fakeram7_256x256   = 3.0
fakeregfile_128x64 = 1.5
fakeregfile_64x64  = 1.5

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

# Cycles per cell-port profile of one lane under a workload that keeps the
# lanes busy
[[goal]]
figure = "bench_profile_cycles"
max    = 512

# Cell-port measurements missing after a burst at one carrier-port per 1.9 us
# with six cells a carrier-port on one lane
[[goal]]
figure = "bench_burst_drops"
max    = 0

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline of the 1.475 GHz grade (core 210.71 x 256.50 um and its
# margin), so that the faster grade drops into the same slot
[[goal]]
figure = "die_area_um2"
max    = 56100
