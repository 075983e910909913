#!/usr/bin/env bash
# ============================================================================
# run.sh : ingress, FIFO, parser and configuration unit checks
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${INGRESS_WORK:-$root/build/unit_ingress}
hook=${SIMULATOR_HOOK:-$root/tools/simulator.sh}
here=tb/unit/ingress
mkdir -p "$work"
cd "$root"

if [ ! -f "$hook" ]; then
  echo "run.sh: simulator hook $hook missing" >&2
  exit 2
fi
. "$hook"

passed=0
failed=0
summary=()

record() {
  local name=$1
  local ok=$2
  local log=$3
  if [ "$ok" = yes ]; then
    passed=$((passed + 1))
    summary+=("$(printf '%-34s ok' "$name")")
  else
    failed=$((failed + 1))
    summary+=("$(printf '%-34s FAILED (%s)' "$name" "$log")")
  fi
}

# outcome RC LOG: pass or fail as the bench reported it
outcome() {
  if [ "$1" -eq 0 ] && grep -q "BENCH PASS" "$2"; then
    echo pass
  else
    echo fail
  fi
}

# ----------------------------------------------------------------------------
# Lint, and a read by the Yosys slang front end
# ----------------------------------------------------------------------------

for unit in rx_ingress cdc_fifo ingress_parser config_regs; do
  log=$work/lint_$unit.log
  verilator --lint-only -Wall $here/lint.vlt --top-module $unit \
    rtl/ssbm_pkg.sv rtl/sync_cell.sv rtl/$unit.sv > "$log" 2>&1
  rc=$?
  record "lint $unit" "$([ $rc -eq 0 ] && echo yes || echo no)" "$log"

  log=$work/slang_$unit.log
  TMPDIR=/tmp yosys -q -p "read_slang rtl/ssbm_pkg.sv rtl/sync_cell.sv rtl/$unit.sv --top $unit; proc; check -assert" > "$log" 2>&1
  rc=$?
  record "slang $unit" "$([ $rc -eq 0 ] && echo yes || echo no)" "$log"
done

# ----------------------------------------------------------------------------
# Benches, each run in both simulators
# ----------------------------------------------------------------------------

fifo_files=(rtl/sync_cell.sv rtl/reset_sync.sv tb/cells/kit_cells.v rtl/cdc_fifo.sv $here/tb_fifo.sv)
chain_files=(rtl/ssbm_pkg.sv rtl/sync_cell.sv rtl/reset_sync.sv tb/cells/kit_cells.v rtl/rx_ingress.sv
             rtl/cdc_fifo.sv rtl/ingress_parser.sv rtl/config_regs.sv $here/tb_chain.sv)

# bench NAME EXPECT TOP FILES_ARRAY [NAME=VALUE ...]
bench() {
  local name=$1
  local expect=$2
  local top=$3
  local -n files=$4
  shift 4
  local params=("$@")
  local vparams=()
  local build=$work/$name
  local log
  local rc
  for param in "${params[@]}"; do
    vparams+=("-G$param")
  done

  log=$work/$name.verilator.log
  rm -rf "$build"
  verilator --binary --timing --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" "${vparams[@]}" -Mdir "$build" -o "$top" "${files[@]}" > "$log" 2>&1
  rc=$?
  if [ $rc -eq 0 ]; then
    "$build/$top" > "$log" 2>&1
    rc=$?
  fi
  record "$name verilator, expect $expect" "$([ "$(outcome $rc "$log")" = "$expect" ] && echo yes || echo no)" "$log"

  log=$work/$name.four_state.log
  simulate_four_state "$top" "$log" "${params[@]}" -- "${files[@]}"
  rc=$?
  record "$name four-state, expect $expect" "$([ "$(outcome $rc "$log")" = "$expect" ] && echo yes || echo no)" "$log"
}

for seed in 1 2 3; do
  bench fifo_seed$seed pass tb_fifo fifo_files SEED=$seed
done
bench fifo_short_reset pass tb_fifo fifo_files SEED=4 RESET_NS=1
bench fifo_fault       fail tb_fifo fifo_files SEED=1 FAULT=1
bench chain            pass tb_chain chain_files
bench chain_fault      fail tb_chain chain_files FAULT=1

printf '%s\n' "${summary[@]}"
echo "unit_ingress: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
