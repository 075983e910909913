#!/bin/bash
# ============================================================================
# run.sh : profile_rmw on the RTL with the race monitors bound in
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/race_monitor}
cases=$(realpath "${1:-tests/cases}")
mkdir -p "$build/run/tests"
build=$(realpath "$build")

# The bench reads tests/cases/RUN from its working directory
ln -sfn "$cases" "$build/run/tests/cases"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
bench="tb/cells/kit_cells.v tb/macros/fakeregfile_128x64.sv tb/macros/fakeregfile_64x64.sv tb/macros/fakeram7_256x256.sv
       tb/ssbm_tb.sv tb/monitors/race_monitor.sv"

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 2 \
       --x-initial unique --x-assign unique \
       --top-module ssbm_tb -Mdir "$build/obj" -o sim $rtl $bench > "$build/build.log" 2>&1; then
  echo "FAIL race monitor: build, see $build/build.log"
  exit 1
fi

log="$build/profile_rmw.log"
(cd "$build/run" && "$build/obj/sim" +verilator+seed+1 +test=profile_rmw +period_ns=0.678) > "$log" 2>&1
status=$?
grep '^RACE' "$log"

# Both the bench and the monitors must pass, and every line must be there
if [ "$status" -ne 0 ]; then
  echo "FAIL race monitor: simulation exit status $status, see $log"
  exit 1
fi
for line in '^BENCH PASS' '^RACE walk ' '^RACE PASS'; do
  if ! grep -q "$line" "$log"; then
    echo "FAIL race monitor: no line matching '$line' in $log"
    exit 1
  fi
done
if grep -q '%Error\|RACE FAIL' "$log"; then
  echo "FAIL race monitor: errors in $log"
  exit 1
fi
echo "PASS race monitor"
