#!/bin/bash
# ============================================================================
# run_lane.sh : builds and runs the lane testbench in the simulator
# ============================================================================
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$here/../../..
build=${BUILD_DIR:-/tmp/lane_tb_build}
mkdir -p "$build"
if [ ! -x "$build/Vtb_lane" ] || [ -n "$REBUILD" ]; then
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module tb_lane \
    -Mdir "$build" \
    "$root/rtl/ssbm_pkg.sv" \
    "$root/tb/macros/fakeregfile_128x64.sv" "$root/tb/macros/fakeregfile_64x64.sv" \
    "$root/rtl/ram_2p_128x64.sv" "$root/rtl/ram_2p_64x64.sv" \
    "$root/tb/cells/kit_cells.v" "$root/rtl/clock_gate.sv" \
    $(grep '/lane' "$root/rtl/files.f" | sed "s|^|$root/|") \
    "$here/tb_lane.sv" > "$build/build.log"
fi
cd "$build" && ./Vtb_lane > run.log
