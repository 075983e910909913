#!/usr/bin/env bash
# ============================================================================
# run.sh : OCC simulation at both clk_core grades, with failing cases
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

files=(rtl/ssbm_pkg.sv rtl/sync_cell.sv tb/cells/kit_cells.v rtl/occ.sv tb/occ/occ_pulse_check.sv
       tb/occ/occ_window_check.sv tb/occ/occ_wait_check.sv tb/occ/tb_occ.sv)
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

# run_case NAME EXPECT CORE_PERIOD CORE_WAIT RX_WAIT [SHOWS [OCC_SOURCE]]
# A wait given as "top" is left to the bench's default, the top's own
run_case() {
  local name=$1
  local expect=$2
  local period=$3
  local core_wait=$4
  local rx_wait=$5
  local shows=${6:-}
  local build=$work/$name
  local sources=("${files[@]/#rtl\/occ.sv/${7:-rtl/occ.sv}}")
  local values=(CORE_PERIOD="$period.0")
  local rc

  [ "$core_wait" != top ] && values+=(CORE_WAIT="$core_wait")
  [ "$rx_wait" != top ] && values+=(RX_WAIT="$rx_wait")

  rm -rf "$build"
  verilator --binary --timing --assert --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_occ "${values[@]/#/-G}" \
    -Mdir "$build" -o tb_occ "${sources[@]}" > "$work/$name.build.log" 2>&1
  rc=$?
  if [ $rc -eq 0 ]; then
    "$build/tb_occ" > "$work/$name.verilator.log" 2>&1
    rc=$?
  else
    cp "$work/$name.build.log" "$work/$name.verilator.log"
  fi
  judge "$name" verilator "$expect" $rc "$work/$name.verilator.log" "$shows"

  simulate_four_state tb_occ "$work/$name.four_state.log" "${values[@]}" -- "${sources[@]}"
  rc=$?
  judge "$name" four-state "$expect" $rc "$work/$name.four_state.log" "$shows"
}

# A window counter that runs on through shift, which must fire the window
# assertion. Its copy of the OCC stays in the work folder.
sed 's/end else if (armed) begin/end if (armed) begin/' rtl/occ.sv > "$work/occ_window_open.sv"

# Each grade with the top's waits, then a wait too short to cover the shift
# pulse still open after scan_en falls
for period in 678 606; do
  run_case "nominal_$period"      pass "$period" top top
  run_case "wait_too_low_$period" fail "$period" 1 1 'BENCH FAIL clk_'

  # A wait longer than five bits can count, which wrapped to four cycles
  # while the counter had a fixed width
  run_case "wait_long_$period"    pass "$period" 36 top

  run_case "window_open_$period"  fail "$period" top top 'BENCH FAIL .*window_shut_in_shift' "$work/occ_window_open.sv"
done

# The wait of 16 cycles lasts 10.8 ns at 678 ps but 9.70 ns at 606 ps, and
# four clk_rx cycles last 8.1 ns
run_case wait_16_678    pass 678 16 top
run_case wait_16_606    fail 606 16 top 'BENCH FAIL clk_core .*wait_longer_than_shift'
run_case rx_wait_4_678  fail 678 top 4 'BENCH FAIL clk_rx .*wait_longer_than_shift'

# A wait that outlasts the 100 ns capture opens no window at all
run_case wait_200_678   fail 678 200 top 'BENCH FAIL wait check measured fewer windows'

for period in 678 606; do
  sed -n '/^OCC check/,/^BENCH/{/^BENCH/!p}' "$work/nominal_$period.verilator.log"
  echo
done
printf '%s\n' "${summary[@]}"
echo "occ: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
