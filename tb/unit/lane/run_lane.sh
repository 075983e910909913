#!/bin/bash
# ============================================================================
# run_lane.sh : builds and runs the lane testbench in the simulator
# ============================================================================
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$here/../../..
build=${BUILD_DIR:-/tmp/lane_tb_build}
mkdir -p "$build"
# Verilator skips the build when no source has changed, and a stale binary
# would hide a change to the lane RTL
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 --top-module tb_lane \
    -Mdir "$build" \
    "$root/rtl/ssbm_pkg.sv" \
    "$root/tb/macros/fakeregfile_128x64.sv" "$root/tb/macros/fakeregfile_64x64.sv" \
    "$root/rtl/ram_2p_128x64.sv" "$root/rtl/ram_2p_64x64.sv" \
    "$root/tb/cells/kit_cells.v" "$root/rtl/clock_gate.sv" \
    $(grep '/lane' "$root/rtl/files.f" | sed "s|^|$root/|") \
    "$here/tb_lane.sv" > "$build/build.log"
cd "$build" && ./Vtb_lane > run.log
