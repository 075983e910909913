#!/bin/bash
# ============================================================================
# run.sh : accumulator adds of scaled bins in Verilator
# ============================================================================
#
# RTL_DIR names the folder whose rtl/ is simulated (the working tree by
# default), BUILD_DIR the build folder.

set -u
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/unit_bins}
source=${RTL_DIR:-.}
mkdir -p "$build"

rtl="$source/rtl/ssbm_pkg.sv $source/rtl/sync_cell.sv $source/rtl/clock_gate.sv $source/rtl/ram_1p_256x256.sv
     tb/cells/kit_cells.v tb/macros/fakeram7_256x256.sv $source/rtl/rmw_loop.sv $source/rtl/bin_scaler.sv
     $source/rtl/profile_accum.sv"

passed=0
failed=0
for test in tb_profile_format; do
  log="$build/$test.log"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "${THREADS:-4}" -Itb/bins \
         --top-module "$test" -Mdir "$build/$test" -o sim $rtl "tb/bins/$test.sv" > "$build/$test.build.log" 2>&1; then
    echo "FAIL $test: build, see $build/$test.build.log"
    failed=$((failed + 1))
    continue
  fi
  (cd "$build" && "./$test/sim") > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && [ "$(grep -c '^PASS' "$log")" -eq 1 ] && ! grep -q "FAIL\|Assertion failed\|%Error" "$log"; then
    echo "PASS $test: $(grep '^PASS' "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL $test: exit $status, $(grep -m 1 'FAIL\|Assertion failed\|%Error' "$log" || echo 'no result line'), see $log"
    failed=$((failed + 1))
  fi
done

echo "unit_bins: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
