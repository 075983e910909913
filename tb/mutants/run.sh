#!/bin/bash
# ============================================================================
# run.sh : a mutant's catching unit check, expected to fail
# ============================================================================
#
# tb/mutants/run.sh NAME, from the project's root. NAME.patch is applied to
# a copy of rtl/, and the check passes only when the unit check fails with
# its own message.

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
  *)
    echo "FAIL $name: no unit check for this mutant"
    exit 1
    ;;
esac

# Copy of the sources with the mutant
rm -rf "$build"
mkdir -p "$build/tree"
cp -r rtl tb model "$build/tree/"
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
