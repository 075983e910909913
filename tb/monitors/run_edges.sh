#!/bin/bash
# ============================================================================
# run_edges.sh : workload with the macro clock edge monitor bound in
# ============================================================================

# run_edges.sh [CASES]. BUILD_DIR names the build folder, EDGES_TEST the run
# (workload), EDGES_MONITOR the monitor source (tb/monitors/macro_edges.sv),
# EDGES_REV a commit whose RTL is simulated in place of the working tree's,
# and EDGES_RTL a folder whose files replace the RTL files of the same name.

set -u
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/macro_edges}
test=${EDGES_TEST:-workload}
monitor=${EDGES_MONITOR:-tb/monitors/macro_edges.sv}
revision=${EDGES_REV:-}
replace=${EDGES_RTL:-}
cases=$(realpath "${1:-tests/cases}")
mkdir -p "$build/run/tests"
build=$(realpath "$build")

# The bench reads tests/cases/RUN from its working directory
ln -sfn "$cases" "$build/run/tests/cases"

# RTL files of the working tree, or of the commit given
if [ -n "$revision" ]; then
  rm -rf "$build/rtl_rev"
  mkdir -p "$build/rtl_rev/rtl"
  if ! git show "$revision:design.json" > "$build/rtl_rev/design.json"; then
    echo "FAIL macro edges: no design.json at $revision"
    exit 1
  fi
  files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$build/rtl_rev/design.json") || exit 1
  rtl=""
  for file in $files; do
    if ! git show "$revision:$file" > "$build/rtl_rev/$file"; then
      echo "FAIL macro edges: no $file at $revision"
      exit 1
    fi
    rtl="$rtl $build/rtl_rev/$file"
  done
else
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
fi
if [ -n "$replace" ]; then
  swapped=0
  for file in "$replace"/*.sv; do
    name=$(basename "$file")
    case " $rtl " in
      *"/$name "*) rtl=$(echo " $rtl " | sed "s| [^ ]*/$name | $file |"); swapped=$((swapped + 1)) ;;
      *) echo "FAIL macro edges: $name in $replace is no RTL file"; exit 1 ;;
    esac
  done
  if [ "$swapped" -eq 0 ]; then
    echo "FAIL macro edges: no file in $replace"
    exit 1
  fi
fi

bench="tb/cells/kit_cells.v tb/macros/fakeregfile_128x64.sv tb/macros/fakeregfile_64x64.sv tb/macros/fakeram7_256x256.sv
       tb/ssbm_tb.sv $monitor"

hook=${SIMULATOR_HOOK:-tools/simulator.sh}
if [ ! -f "$hook" ]; then
  echo "FAIL macro edges: simulator hook $hook missing"
  exit 1
fi
. "$hook"

pins="u_fft.u_stage1.g_ram128.u_ram.u_macro wclk rclk
      u_fft.u_stage2.g_ram64.u_ram.u_macro wclk rclk
      u_rebuf.g_macro[0].u_ram.u_macro wclk rclk
      u_rebuf.g_macro[1].u_ram.u_macro wclk rclk
      u_rebuf.g_macro[2].u_ram.u_macro wclk rclk
      g_lane[0].u_lane.u_ifft.u_stage1.g_packed.u_delay.u_macro wclk rclk
      g_lane[0].u_lane.u_ifft.u_stage2.g_macro128.u_delay.u_macro wclk rclk
      g_lane[0].u_lane.u_ifft.u_stage3.g_macro64.u_delay.u_macro wclk rclk
      g_lane[0].u_lane.u_phase_c.u_span_store.u_macro wclk rclk
      u_accum.u_loop.g_macro[0].u_ram.u_macro clk
      u_accum.u_loop.g_macro[1].u_ram.u_macro clk
      u_accum.u_loop.g_macro[2].u_ram.u_macro clk
      u_accum.u_loop.g_macro[3].u_ram.u_macro clk
      u_tracker.u_table.u_loop.g_macro[0].u_ram.u_macro clk"

# judge SIMULATOR STATUS LOG: the bench and the monitor must pass, and every
# pin must have its line
judge() {
  local simulator=$1
  local status=$2
  local log=$3
  local count=0
  local lines

  echo "$simulator:"
  awk '$1 == "EDGES" && NF == 9 {
         for (i = 4; i <= 8; i++) { split($i, field, "="); value[i] = field[2] }
         printf "%-58s %-4s %9s %9s %9s %7s %7s  %s\n", $2, $3, value[4], value[5], value[6], value[7], value[8], $9
       }
       BEGIN { printf "%-58s %-4s %9s %9s %9s %7s %7s  %s\n", "instance", "pin", "edges", "enabled", "unenabled",
               "missed", "doubled", "verdict" }' "$log"
  grep '^EDGES PASS\|^EDGES FAIL' "$log"

  if [ "$status" -ne 0 ]; then
    echo "FAIL macro edges: $simulator exit status $status, see $log"
    return 1
  fi
  if ! grep -q '^BENCH PASS' "$log"; then
    echo "FAIL macro edges: the bench did not end in BENCH PASS in $simulator, see $log"
    return 1
  fi
  while read -r macro pin_names; do
    for pin in $pin_names; do
      count=$((count + 1))
      if [ "$(grep -cF "EDGES $macro $pin edges=" "$log")" -ne 1 ]; then
        echo "FAIL macro edges: no line, or more than one, for $macro $pin in $log"
        return 1
      fi
    done
  done <<< "$pins"
  lines=$(grep -c '^EDGES [^ ]* [a-z]* edges=[0-9]* enabled=[0-9]* unenabled=[0-9]* missed=[0-9]* doubled=[0-9]* \(pass\|FAIL\)$' "$log")
  if [ "$lines" -ne "$count" ]; then
    echo "FAIL macro edges: $lines complete pin lines in $log, $count expected"
    return 1
  fi
  if ! grep -q '^EDGES PASS' "$log" || grep -q '%Error\|EDGES FAIL\| FAIL$' "$log"; then
    echo "FAIL macro edges: errors in $log"
    return 1
  fi
}

# ----------------------------------------------------------------------------
# Verilator, as in sign-off
# ----------------------------------------------------------------------------

log="$build/$test.log"
if verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 \
     --x-initial unique --x-assign unique \
     --top-module ssbm_tb -Mdir "$build/obj" -o sim $rtl $bench > "$build/build.log" 2>&1; then
  (cd "$build/run" && "$build/obj/sim" +verilator+seed+1 +test="$test" +period_ns=0.678) > "$log" 2>&1
  status=$?
else
  echo "build failed, see $build/build.log" > "$log"
  status=1
fi
judge verilator $status "$log"
verilator_ok=$?

# ----------------------------------------------------------------------------
# Four-state simulator
# ----------------------------------------------------------------------------

# The bench reads its case from the working folder, so every file is given
# with its full path
four_log="$build/$test.four_state.log"
sources=()
for file in $rtl $bench; do
  sources+=("$(realpath "$file")")
done
(cd "$build/run" && simulate_four_state ssbm_tb "$four_log" -- "${sources[@]}" +test="$test" +period_ns=0.678)
status=$?
echo
judge four-state $status "$four_log"
four_ok=$?

if [ "$verilator_ok" -ne 0 ] || [ "$four_ok" -ne 0 ]; then
  exit 1
fi
echo "PASS macro edges"
