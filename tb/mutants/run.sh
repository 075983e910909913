#!/bin/bash
# ============================================================================
# run.sh : a mutant's catching check, expected to fail
# ============================================================================
#
# tb/mutants/run.sh NAME, from the project's root. NAME.patch is applied to
# a copy of rtl/, and the check passes only when the unit check or case
# fails with its own message. A case runs on the copy's RTL and design file
# with the project's own bench and case files.

set -u
cd "$(dirname "$0")/../.."

name=$1
build=$(mkdir -p "${BUILD_DIR:-build/mutant_tests}" && cd "${BUILD_DIR:-build/mutant_tests}" && pwd)/$name

case $name in
  bin_scaler_sat)
    command="TESTS=tb_bin_scaler BUILD_DIR=$build/unit tb/unit/backend/run.sh"
    catch='FAIL scaled'
    ;;
  sdf_rd_en)
    command="BUILD_DIR=$build/unit python3 tb/unit/lane/run_lane.py"
    catch='delay RAM reads of stages 1 to 3 \[512, 512, 512\]'
    ;;
  sss_en)
    command="BUILD_DIR=$build/unit python3 tb/unit/lane/run_lane.py"
    catch='SSS word loads 51,'
    ;;
  parser_port)
    # The chain bench's message stands in its own log, which is appended
    command="INGRESS_WORK=$build/unit SIMULATOR_HOOK=$PWD/tools/simulator.sh tb/unit/ingress/run.sh; \
             status=\$?; cat $build/unit/chain.verilator.log; exit \$status"
    catch='BENCH FAIL carrier-port [0-9]* header [0-9a-f]*, expected'
    ;;
  origin_reset)
    command="python3 $PWD/scripts/run_cases.py --source . --build $build/cases --threads ${THREADS:-4} \
             --case level_range:0.678"
    catch='level_range .*BENCH FAIL: [0-9]* errors, first: walk 1 slot 0: .* mean [0-9]* spread'
    ;;
  origin_step_cell9)
    command="python3 $PWD/scripts/run_cases.py --source . --build $build/cases --threads ${THREADS:-4} \
             --case origin_tail_cell9:0.678"
    catch='origin_tail_cell9 .*BENCH FAIL: [0-9]* errors, first: walk [0-9]*: no beam in slot 0 (carrier 1 cell 1 SSB 14'
    ;;
  *)
    echo "FAIL $name: no unit check for this mutant"
    exit 1
    ;;
esac

# Copy of the sources with the mutant
rm -rf "$build"
mkdir -p "$build/tree"
cp -r rtl tb model design.json "$build/tree/"
if ! patch --quiet -d "$build/tree" -p1 < "tb/mutants/$name.patch"; then
  echo "FAIL $name: patch does not apply"
  exit 1
fi

status=0
(cd "$build/tree" && THREADS=${THREADS:-4} eval "$command") > "$build/check.log" 2>&1 || status=$?

if [ $status -ne 0 ] && grep -q "$catch" "$build/check.log"; then
  echo "PASS $name: caught, exit $status, $(grep -m 1 "$catch" "$build/check.log")"
else
  echo "FAIL $name: not caught, exit $status, see $build/check.log"
  exit 1
fi
