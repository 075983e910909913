#!/bin/sh
# ============================================================================
# build_sched.sh : builds the RE buffer and scheduler testbench
# ============================================================================
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$here"
verilator --binary --timing -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -j 8 \
  --Mdir obj_sched --top-module tb_rebuf_sched \
  "$root/rtl/ssbm_pkg.sv" "$root/tb/macros/fakeregfile_128x64.sv" \
  "$root/tb/cells/kit_cells.v" "$root/rtl/clock_gate.sv" \
  "$root/rtl/ram_2p_128x64.sv" "$root/rtl/re_buffer.sv" "$root/rtl/lane_sched.sv" \
  tb_rebuf_sched.sv > obj_sched.log 2>&1 || { tail -30 obj_sched.log; exit 1; }
