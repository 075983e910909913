#!/bin/bash
# ============================================================================
# race_monitor.sh : profile_rmw with the race monitors at any period
# ============================================================================
#
# race_monitor.sh PERIOD_NS [CASES]
#
# The bench and monitors are those of tb/monitors/run.sh, which runs at
# 678 ps only. CASES defaults to tests/race.

set -u
cd "$(dirname "$0")/.."

period=${1:?usage: scripts/race_monitor.sh PERIOD_NS [CASES]}
build=${BUILD_DIR:-build/race_monitor}
cases=$(realpath "${2:-tests/race}")
run=$build/run_$period
mkdir -p "$run/tests"
build=$(realpath "$build")
run=$(realpath "$run")
ln -sfn "$cases" "$run/tests/cases"

if [ ! -f "$cases/profile_rmw/stim.hex" ]; then
  echo "FAIL race monitor at $period ns: no profile_rmw in $cases"
  exit 1
fi

# Build
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
bench="tb/cells/kit_cells.v tb/macros/fakeregfile_128x64.sv tb/macros/fakeregfile_64x64.sv tb/macros/fakeram7_256x256.sv
       tb/ssbm_tb.sv tb/monitors/race_monitor.sv"

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 2 \
       --x-initial unique --x-assign unique \
       --top-module ssbm_tb -Mdir "$build/obj" -o sim $rtl $bench > "$build/build_$period.log" 2>&1; then
  echo "FAIL race monitor at $period ns: build, see $build/build_$period.log"
  exit 1
fi

# Run
log=$build/profile_rmw_$period.log
(cd "$run" && "$build/obj/sim" +verilator+seed+1 +test=profile_rmw +period_ns="$period") > "$log" 2>&1
status=$?
grep '^RACE' "$log"

# Verdict
if [ "$status" -ne 0 ]; then
  echo "FAIL race monitor at $period ns: simulation exit status $status, see $log"
  exit 1
fi
if ! grep -q "clk_core $(printf '%.4f' "$period") ns" "$log"; then
  echo "FAIL race monitor at $period ns: the run did not take the period, see $log"
  exit 1
fi
for line in '^BENCH PASS' '^RACE walk ' '^RACE PASS'; do
  if ! grep -q "$line" "$log"; then
    echo "FAIL race monitor at $period ns: no line matching '$line' in $log"
    exit 1
  fi
done
if grep -q '%Error\|RACE FAIL' "$log"; then
  echo "FAIL race monitor at $period ns: errors in $log"
  exit 1
fi
echo "PASS race monitor at $period ns"
