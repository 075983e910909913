#!/usr/bin/env bash
# ============================================================================
# run.sh : OCC simulation in both simulators, with its expected failure
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${OCC_WORK:-$root/build/occ}
hook=${SIMULATOR_HOOK:-$root/tools/simulator.sh}
mkdir -p "$work"
cd "$root"

# The four-state simulator is called through the tool hook
if [ ! -f "$hook" ]; then
  echo "run.sh: simulator hook $hook missing" >&2
  exit 2
fi
. "$hook"

files=(rtl/sync_cell.sv tb/cells/kit_cells.v rtl/occ.sv tb/occ/occ_pulse_check.sv tb/occ/occ_window_check.sv
       tb/occ/tb_occ.sv)
passed=0
failed=0
summary=()

# judge NAME SIMULATOR EXPECT RC LOG SHOWS
judge() {
  local name=$1
  local simulator=$2
  local expect=$3
  local rc=$4
  local log=$5
  local shows=$6
  local outcome=fail

  # A failure counts as expected only with the bench's own failure line, so
  # that a build error or a crash is never taken for one
  if [ "$rc" -eq 0 ] && grep -q "BENCH PASS" "$log"; then
    outcome=pass
  elif [ -z "$shows" ] || ! grep -q "$shows" "$log"; then
    outcome=error
  fi
  if [ "$outcome" = "$expect" ]; then
    passed=$((passed + 1))
    summary+=("$(printf '%-22s %-12s expected %-5s got %-5s ok' "$name" "$simulator" "$expect" "$outcome")")
  else
    failed=$((failed + 1))
    summary+=("$(printf '%-22s %-12s expected %-5s got %-5s WRONG (%s)' "$name" "$simulator" "$expect" "$outcome" "$log")")
  fi
}

# run_case NAME EXPECT CORE_WAIT RX_WAIT [SHOWS [OCC_SOURCE]]
run_case() {
  local name=$1
  local expect=$2
  local core_wait=$3
  local rx_wait=$4
  local shows=${5:-}
  local build=$work/$name
  local sources=("${files[@]/#rtl\/occ.sv/${6:-rtl/occ.sv}}")
  local rc

  rm -rf "$build"
  verilator --binary --timing --assert --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_occ -GCORE_WAIT="$core_wait" -GRX_WAIT="$rx_wait" \
    -Mdir "$build" -o tb_occ "${sources[@]}" > "$work/$name.build.log" 2>&1
  rc=$?
  if [ $rc -eq 0 ]; then
    "$build/tb_occ" > "$work/$name.verilator.log" 2>&1
    rc=$?
  else
    cp "$work/$name.build.log" "$work/$name.verilator.log"
  fi
  judge "$name" verilator "$expect" $rc "$work/$name.verilator.log" "$shows"

  simulate_four_state tb_occ "$work/$name.four_state.log" \
    CORE_WAIT="$core_wait" RX_WAIT="$rx_wait" -- "${sources[@]}"
  rc=$?
  judge "$name" four-state "$expect" $rc "$work/$name.four_state.log" "$shows"
}

# The wait of the top's instances, then one too short to cover the shift
# pulse still open after scan_en falls
run_case nominal      pass 16 6
run_case wait_too_low fail 1 1 'BENCH FAIL clk_'

# A wait longer than five bits can count, which wrapped to four cycles while
# the counter had a fixed width
run_case wait_long    pass 36 6

# A window counter that runs on through shift, which must fire the window
# assertion. Its copy of the OCC stays in the work folder.
sed 's/end else if (armed) begin/end if (armed) begin/' rtl/occ.sv > "$work/occ_window_open.sv"
run_case window_open  fail 16 6 'BENCH FAIL .*window_shut_in_shift' "$work/occ_window_open.sv"

sed -n '/^OCC check/,/^BENCH/{/^BENCH/!p}' "$work/nominal.verilator.log"
echo
printf '%s\n' "${summary[@]}"
echo "occ: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
