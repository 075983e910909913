#!/bin/bash
# ============================================================================
# run_idle.sh : lane jobs around idle frames, with the expected failure
# ============================================================================
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-/tmp/lane_idle_build}
mkdir -p "$build"
build=$(cd "$build" && pwd)

if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tb_lane \
       -Mdir "$build/obj" \
       "$root/rtl/ssbm_pkg.sv" \
       "$root/tb/macros/fakeregfile_128x64.sv" "$root/tb/macros/fakeregfile_64x64.sv" \
       "$root/rtl/ram_2p_128x64.sv" "$root/rtl/ram_2p_64x64.sv" \
       "$root/tb/cells/kit_cells.v" "$root/rtl/clock_gate.sv" \
       $(grep '/lane' "$root/rtl/files.f" | sed "s|^|$root/|") \
       "$here/tb_lane.sv" > "$build/build.log" 2>&1; then
  echo "run_idle.sh: build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

# case NAME EXPECT [--bad | --wrong-idle]: an expected failure must show a
# model difference, or with --wrong-idle a difference of idle frames
case_run() {
  local name=$1
  local expect=$2
  shift 2
  local log=$build/$name$*.log
  local outcome=pass
  local reason='bins differ\|origin rtl'
  if [ "$*" = "--wrong-idle" ]; then
    reason='idle frames after'
  fi
  python3 "$here/check_idle.py" "$name" --build "$build/$name" --sim "$build/obj/Vtb_lane" "$@" > "$log" 2>&1
  if [ $? -ne 0 ]; then
    outcome=fail
    grep -q "$reason" "$log" || outcome=error
  fi
  cat "$log"
  if [ "$outcome" = "$expect" ]; then
    passed=$((passed + 1))
    printf '%-16s %-6s expected %-5s got %-5s ok\n\n' "$name" "$*" "$expect" "$outcome"
  else
    failed=$((failed + 1))
    printf '%-16s %-6s expected %-5s got %-5s WRONG (%s)\n\n' "$name" "$*" "$expect" "$outcome" "$log"
  fi
}

case_run job_then_idle pass
case_run idle_between pass
case_run idle_expected pass
case_run idle_between fail --bad
case_run idle_expected fail --wrong-idle

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
