#!/bin/sh
# ============================================================================
# build.sh : builds the unit testbenches with Verilator
# ============================================================================
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$here"
verilator --binary --timing -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -j 8 \
  --Mdir obj_fft --top-module tb_fft256 \
  "$root/rtl/ssbm_pkg.sv" \
  "$root/tb/macros/fakeregfile_128x64.sv" "$root/tb/macros/fakeregfile_64x64.sv" \
  "$root/tb/cells/kit_cells.v" "$root/rtl/clock_gate.sv" \
  "$root/rtl/ram_2p_128x64.sv" "$root/rtl/ram_2p_64x64.sv" \
  "$root/rtl/fft_bf_mem.sv" "$root/rtl/fft_bf_reg.sv" "$root/rtl/fft_twiddle_rom.sv" \
  "$root/rtl/fft_twiddle.sv" "$root/rtl/fft_energy.sv" "$root/rtl/fft_round.sv" \
  "$root/rtl/fft256.sv" tb_fft256.sv > obj_fft.log 2>&1 || { tail -30 obj_fft.log; exit 1; }
