#!/usr/bin/env bash
# ============================================================================
# run_late_path.sh : lane testbench cases in both simulators
# ============================================================================
# run_late_path.sh BUILD CASE_DIR ...
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$1
shift
hook=${SIMULATOR_HOOK:-$root/tools/simulator.sh}

if [ ! -f "$hook" ]; then
  echo "run_late_path.sh: simulator hook $hook missing" >&2
  exit 2
fi
. "$hook"

files=("$root/rtl/ssbm_pkg.sv"
       "$root/tb/macros/fakeregfile_128x64.sv" "$root/tb/macros/fakeregfile_64x64.sv"
       "$root/rtl/ram_2p_128x64.sv" "$root/rtl/ram_2p_64x64.sv"
       "$root/tb/cells/kit_cells.v" "$root/rtl/clock_gate.sv")
files+=($(grep '/lane' "$root/rtl/files.f" | sed "s|^|$root/|"))
files+=("$here/tb_lane.sv")

# Two-state build
# The build is run every time. Verilator skips it when no source has
# changed, and a stale binary would hide a change to the lane RTL.
mkdir -p "$build"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 \
  --top-module tb_lane -Mdir "$build" "${files[@]}" > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  echo "run_late_path.sh: two-state build failed, see $build/build.log" >&2
  exit 1
fi

# Cases
status=0
for case_dir in "$@"; do
  for sim in two_state four_state; do
    rm -rf "$case_dir/$sim"
    mkdir -p "$case_dir/$sim"
    cp "$case_dir"/case_*.hex "$case_dir/$sim/"
  done
  (cd "$case_dir/two_state" && "$build/Vtb_lane" > run.log 2>&1) || status=1
  (cd "$case_dir/four_state" && simulate_four_state tb_lane run.log -- "${files[@]}") || status=1
done
exit $status
