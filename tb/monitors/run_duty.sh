#!/bin/bash
# ============================================================================
# run_duty.sh : workload on the RTL with the macro duty monitor bound in
# ============================================================================

# run_duty.sh [CASES]. BUILD_DIR names the build folder, DUTY_TEST the run
# (workload) and DUTY_MONITOR the monitor source (tb/monitors/macro_duty.sv).

set -u
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/macro_duty}
test=${DUTY_TEST:-workload}
monitor=${DUTY_MONITOR:-tb/monitors/macro_duty.sv}
cases=$(realpath "${1:-tests/cases}")
mkdir -p "$build/run/tests"
build=$(realpath "$build")

# The bench reads tests/cases/RUN from its working directory
ln -sfn "$cases" "$build/run/tests/cases"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
bench="tb/cells/kit_cells.v tb/macros/fakeregfile_128x64.sv tb/macros/fakeregfile_64x64.sv tb/macros/fakeram7_256x256.sv
       tb/ssbm_tb.sv $monitor"

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 \
       --x-initial unique --x-assign unique \
       --top-module ssbm_tb -Mdir "$build/obj" -o sim $rtl $bench > "$build/build.log" 2>&1; then
  echo "FAIL macro duty: build, see $build/build.log"
  exit 1
fi

log="$build/$test.log"
(cd "$build/run" && "$build/obj/sim" +verilator+seed+1 +test="$test" +period_ns=0.678) > "$log" 2>&1
status=$?
grep '^DUTY \|^DETAIL ' "$log"

# The bench and the monitor must pass, and every macro must have its line
if [ "$status" -ne 0 ]; then
  echo "FAIL macro duty: simulation exit status $status, see $log"
  exit 1
fi
if ! grep -q '^BENCH PASS' "$log"; then
  echo "FAIL macro duty: the bench did not end in BENCH PASS, see $log"
  exit 1
fi
macros="u_fft.u_stage1.g_ram128.u_ram.u_macro
        u_fft.u_stage2.g_ram64.u_ram.u_macro
        u_rebuf.g_macro[0].u_ram.u_macro
        u_rebuf.g_macro[1].u_ram.u_macro
        u_rebuf.g_macro[2].u_ram.u_macro
        g_lane[0].u_lane.u_ifft.u_stage1.g_packed.u_delay.u_macro
        g_lane[0].u_lane.u_ifft.u_stage2.g_macro128.u_delay.u_macro
        g_lane[0].u_lane.u_ifft.u_stage3.g_macro64.u_delay.u_macro
        g_lane[0].u_lane.u_phase_c.u_span_store.u_macro
        u_accum.u_loop.g_macro[0].u_ram.u_macro
        u_accum.u_loop.g_macro[1].u_ram.u_macro
        u_accum.u_loop.g_macro[2].u_ram.u_macro
        u_accum.u_loop.g_macro[3].u_ram.u_macro
        u_tracker.u_table.u_loop.g_macro[0].u_ram.u_macro"
for macro in $macros; do
  if [ "$(grep -cF "DUTY $macro cycles=" "$log")" -ne 1 ]; then
    echo "FAIL macro duty: no line, or more than one, for $macro in $log"
    exit 1
  fi
done
if [ "$(grep -c '^DUTY [^ ]* cycles=[0-9]* ce=[0-9]* we=[0-9]* re=[0-9]* used_reads=[0-9]* writes=[0-9]*$' "$log")" -ne 14 ]; then
  echo "FAIL macro duty: not 14 complete macro lines in $log"
  exit 1
fi
if ! grep -q '^DUTY PASS' "$log" || grep -q '%Error\|DUTY FAIL' "$log"; then
  echo "FAIL macro duty: errors in $log"
  exit 1
fi
echo "PASS macro duty"
