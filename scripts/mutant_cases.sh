#!/bin/bash
# ============================================================================
# mutant_cases.sh : a mutant caught by an extra case, expected to fail
# ============================================================================
#
# scripts/mutant_cases.sh NAME, from the project's root. scripts/mutants/
# NAME.patch is applied to a copy of rtl/, and the check passes only when the
# named case fails on that copy with its own message.
set -u
cd "$(dirname "$0")/.."
name=$1
catch_log=check.log
build=$(mkdir -p "${BUILD_DIR:-build/mutant_tests}" && cd "${BUILD_DIR:-build/mutant_tests}" && pwd)/$name

case $name in
  origin_reset)
    case_run=level_range:0.678
    catch='level_range .*BENCH FAIL: [0-9]* errors, first: walk 1 slot 0: .* mean [0-9]* spread'
    ;;
  origin_step_cell9)
    case_run=origin_tail_cell9:0.678
    catch='origin_tail_cell9 .*BENCH FAIL: [0-9]* errors, first: walk [0-9]*: no beam in slot 0 (carrier 1 cell 1 SSB 14'
    ;;
  origin_step_cell10)
    case_run=origin_tail_cell10:0.678
    catch='origin_tail_cell10 .*BENCH FAIL: [0-9]* errors, first: walk [0-9]*: no beam in slot 0 (carrier 1 cell 2 SSB 14'
    ;;
  origin_step_cell11)
    case_run=origin_tail_cell11:0.678
    catch='origin_tail_cell11 .*BENCH FAIL: [0-9]* errors, first: walk [0-9]*: no beam in slot 0 (carrier 1 cell 3 SSB 14'
    ;;
  aligned_word)
    case_run=walk_origin_alternate:0.678
    catch='walk_origin_alternate .*BENCH FAIL: [0-9]* errors, first: walk [0-9]* slot 24: '
    ;;
  sss_issue_reset)
    # The lane's queue assertion stops the two-state run, so the report is
    # judged in the four-state run's own log.
    case_run=reset_read:0.678
    catch='^BENCH FAIL: [0-9]* errors, first: walk [0-9]*: no beam in slot 0 (carrier 0 cell 0 '
    catch_log=cases/reset_read_0.678_four_state.log
    ;;
  *)
    echo "FAIL $name: no case for this mutant"
    exit 1
    ;;
esac

# Copy of the design with the mutant
rm -rf "$build"
mkdir -p "$build/tree"
cp -r rtl design.json "$build/tree/"
if ! patch --quiet -d "$build/tree" -p1 < "scripts/mutants/$name.patch"; then
  echo "FAIL $name: patch does not apply"
  exit 1
fi

status=0
python3 scripts/run_cases.py --source "$build/tree" --build "$build/cases" --threads "${THREADS:-4}" \
  --case "$case_run" > "$build/check.log" 2>&1 || status=$?

if [ $status -ne 0 ] && grep -q "$catch" "$build/$catch_log"; then
  echo "PASS $name: caught, exit $status, $(grep -m 1 "$catch" "$build/$catch_log")"
else
  echo "FAIL $name: not caught, exit $status, see $build/check.log"
  exit 1
fi
