#!/bin/bash
# ============================================================================
# run_ifft.sh : builds the transform testbench
# ============================================================================
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$here/../../..
build=${BUILD_DIR:-/tmp/lane_ifft_build}
mkdir -p "$build"
verilator --binary --timing -Wno-fatal --build-jobs 4 -Wno-lint -Wno-style --top-module tb_ifft \
  -Mdir "$build" \
  "$root/tb/macros/fakeregfile_128x64.sv" "$root/tb/macros/fakeregfile_64x64.sv" \
  "$root/tb/cells/kit_cells.v" "$root/rtl/clock_gate.sv" \
  "$root/rtl/ram_2p_128x64.sv" "$root/rtl/ram_2p_64x64.sv" \
  "$root/rtl/lane_mul.sv" "$root/rtl/lane_cmul.sv" "$root/rtl/lane_sdf_stage.sv" "$root/rtl/lane_twiddle.sv" \
  "$root/rtl/lane_twiddle8.sv" "$root/rtl/lane_ifft.sv" "$here/tb_ifft.sv" > "$build/build.log"
