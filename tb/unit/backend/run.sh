#!/bin/bash
# ============================================================================
# run.sh : build and run the back-end unit checks in Verilator
# ============================================================================

set -u
cd "$(dirname "$0")/../../.."

build=${BUILD_DIR:-build/unit_backend}
mkdir -p "$build"

rtl="rtl/ssbm_pkg.sv rtl/sync_cell.sv rtl/clock_gate.sv rtl/ram_1p_256x256.sv tb/cells/kit_cells.v
     tb/macros/fakeram7_256x256.sv rtl/rmw_loop.sv rtl/beam_table.sv rtl/bin_scaler.sv rtl/beam_tracker.sv rtl/profile_accum.sv
     rtl/report_moments.sv rtl/report_variance.sv rtl/report_isqrt.sv rtl/report_divider.sv
     rtl/report_arith.sv rtl/report.sv"

# Report vectors come from the Python computation of the report arithmetic
python3 tb/unit/backend/report_vectors.py "$build" || exit 1

tests=${TESTS-tb_profile_pairs tb_beam_pairs tb_bin_scaler tb_report tb_backend_slots}
passed=0
failed=0
for test in $tests; do
  log="$build/$test.log"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "${THREADS:-4}" \
         --top-module "$test" -Mdir "$build/$test" -o sim \
         $rtl "tb/unit/backend/$test.sv" > "$build/$test.build.log" 2>&1; then
    echo "FAIL $test: build, see $build/$test.build.log"
    failed=$((failed + 1))
    continue
  fi
  (cd "$build" && "./$test/sim") > "$log" 2>&1
  status=$?

  # A pass needs a clean exit, one PASS line and no failure anywhere
  if [ $status -eq 0 ] && [ "$(grep -c '^PASS' "$log")" -eq 1 ] && ! grep -q "FAIL\|Assertion failed\|%Error" "$log"; then
    echo "PASS $test: $(grep '^PASS' "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL $test: exit $status, $(grep -m 3 'FAIL\|Assertion failed\|%Error' "$log" || echo 'no result line'), see $log"
    failed=$((failed + 1))
  fi
done

# An empty test list runs nothing, which is not a pass
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
