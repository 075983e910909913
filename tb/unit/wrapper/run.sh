#!/usr/bin/env bash
# ============================================================================
# run.sh : gated register file wrappers in both simulators
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD_DIR:-$root/build/unit_wrapper}
hook=${SIMULATOR_HOOK:-$root/tools/simulator.sh}
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$root"

if [ ! -f "$hook" ]; then
  echo "run.sh: simulator hook $hook missing" >&2
  exit 2
fi
. "$hook"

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

  # An expected failure must show its own message, so that a build error or
  # a crash is never taken for one
  if [ "$rc" -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    outcome=pass
  elif [ -z "$shows" ] || ! grep -q "$shows" "$log"; then
    outcome=error
  fi
  if [ "$outcome" = "$expect" ]; then
    passed=$((passed + 1))
    summary+=("$(printf '%-16s %-11s expected %-5s got %-5s ok' "$name" "$simulator" "$expect" "$outcome")")
  else
    failed=$((failed + 1))
    summary+=("$(printf '%-16s %-11s expected %-5s got %-5s WRONG (%s)' "$name" "$simulator" "$expect" "$outcome" "$log")")
  fi
}

# run_case NAME EXPECT SEED [SHOWS [WRAPPER_DIR]]
run_case() {
  local name=$1
  local expect=$2
  local seed=$3
  local shows=${4:-}
  local wrappers=${5:-rtl}
  local build=$work/$name
  local sources=(tb/macros/fakeregfile_128x64.sv tb/macros/fakeregfile_64x64.sv tb/cells/kit_cells.v
                 rtl/clock_gate.sv "$wrappers/ram_2p_128x64.sv" "$wrappers/ram_2p_64x64.sv"
                 tb/unit/wrapper/tb_wrapper.sv)
  local rc

  rm -rf "$build"
  verilator --binary --timing --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module tb_wrapper -GSEED="$seed" -Mdir "$build" -o tb_wrapper "${sources[@]}" \
    > "$work/$name.build.log" 2>&1
  rc=$?
  if [ $rc -eq 0 ]; then
    "$build/tb_wrapper" > "$work/$name.verilator.log" 2>&1
    rc=$?
  else
    cp "$work/$name.build.log" "$work/$name.verilator.log"
  fi
  judge "$name" verilator "$expect" $rc "$work/$name.verilator.log" "$shows"

  simulate_four_state tb_wrapper "$work/$name.four_state.log" SEED="$seed" -- "${sources[@]}"
  rc=$?
  judge "$name" four-state "$expect" $rc "$work/$name.four_state.log" "$shows"
}

# mutate NAME SED_SCRIPT: copies of both wrappers in the work folder
mutate() {
  local dir=$work/$1_rtl
  mkdir -p "$dir"
  for file in ram_2p_128x64.sv ram_2p_64x64.sv; do
    sed "$2" "rtl/$file" > "$dir/$file"
    if cmp -s "rtl/$file" "$dir/$file"; then
      echo "run.sh: the edit for $1 no longer matches rtl/$file" >&2
      return 1
    fi
  done
}

# ----------------------------------------------------------------------------
# Wrappers of the working tree
# ----------------------------------------------------------------------------

for seed in 1 2 3; do
  run_case seed$seed pass $seed
done

# ----------------------------------------------------------------------------
# Bad wrappers, each caught by its own check
# ----------------------------------------------------------------------------

# The write gate opened by the read enable
if mutate wrong_enable '/u_wgate/,/);/s/\.enable *(wr_en)/.enable  (rd_en)/'; then
  run_case wrong_enable fail 1 'BENCH FAIL ram_2p_128x64 data' "$work/wrong_enable_rtl"
else
  failed=$((failed + 1))
  summary+=("wrong_enable     not built")
fi

# A read gate that never closes keeps the data right and only adds edges
if mutate stuck_gate "/u_rgate/,/);/s/\.enable *(rd_en)/.enable  (1'b1)/"; then
  run_case stuck_gate fail 1 'BENCH FAIL ram_2p_64x64 edges' "$work/stuck_gate_rtl"
else
  failed=$((failed + 1))
  summary+=("stuck_gate       not built")
fi

grep -h '^WRAPPER\|^EDGES' "$work/seed1.verilator.log"
echo
printf '%s\n' "${summary[@]}"
echo "unit_wrapper: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
