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

# The lane bench with each job held back for the cycles of case_hold.hex
# after the one before it is accepted, and the first cycle of every job
# frame written out. The copy stays in the build folder.
bench=$build/tb_lane_idle.sv
sed -e 's/^  assign job_valid = rst_n && (next_job < job_count);$/  assign job_valid = rst_n \&\& (next_job < job_count) \&\& (cycle >= offer_at);/' \
    -e '/^  integer      seed = 1;$/a\
  logic [63:0] hold [MAX_JOBS];\
  integer      offer_at = 0;\
\
  initial $readmemh("case_hold.hex", hold);\
\
  always @(posedge clk) begin\
    if (job_valid \&\& job_ready) begin\
      offer_at <= cycle + int'"'"'(hold[(next_job + 1) % MAX_JOBS]);\
    end\
    if (dut.feed_first) begin\
      $fwrite(fd, "frame %0d\\n", cycle);\
    end\
  end' "$here/tb_lane.sv" > "$bench"
if ! grep -q 'cycle >= offer_at' "$bench" || ! grep -q '"frame %0d' "$bench"; then
  echo "run_idle.sh: the lane bench no longer takes the hold edits"
  echo "0 passed, 1 failed"
  exit 1
fi

if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tb_lane \
       -Mdir "$build/obj" \
       "$root/rtl/ssbm_pkg.sv" \
       "$root/tb/macros/fakeregfile_128x64.sv" "$root/tb/macros/fakeregfile_64x64.sv" \
       "$root/rtl/ram_2p_128x64.sv" "$root/rtl/ram_2p_64x64.sv" \
       "$root/tb/cells/kit_cells.v" "$root/rtl/clock_gate.sv" \
       $(grep '/lane' "$root/rtl/files.f" | sed "s|^|$root/|") \
       "$bench" > "$build/build.log" 2>&1; then
  echo "run_idle.sh: build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

# case NAME EXPECT [--bad]: an expected failure must show a model difference
case_run() {
  local name=$1
  local expect=$2
  shift 2
  local log=$build/$name$*.log
  local outcome=pass
  python3 "$here/check_idle.py" "$name" --build "$build/$name" --sim "$build/obj/Vtb_lane" "$@" > "$log" 2>&1
  if [ $? -ne 0 ]; then
    outcome=fail
    grep -q "bins differ\|origin rtl" "$log" || outcome=error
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
case_run idle_between fail --bad

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
