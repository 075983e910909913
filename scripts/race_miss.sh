#!/bin/bash
# ============================================================================
# race_miss.sh : a profile_rmw that passes the bench but does not race
# ============================================================================
#
# race_miss.sh [CASES]
#
# Runs tb/monitors/run.sh on CASES (tests/cases by default) and passes only
# when the bench passes and the monitors fail with no race in a racing walk.

set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/race_miss}
cases=${1:-tests/cases}
log=$build/profile_rmw.log
no_race='RACE FAIL: no result (add across the lock|lookup inside a reply) in walk [0-9]+'

rm -f "$log"
BUILD_DIR=$build tb/monitors/run.sh "$cases"
status=$?

if [ "$status" -eq 0 ]; then
  echo "FAIL race miss: the monitors passed on $cases"
  exit 1
fi
if [ ! -f "$log" ] || ! grep -q '^BENCH PASS' "$log"; then
  echo "FAIL race miss: no BENCH PASS, see $log"
  exit 1
fi
if ! grep -Eq "$no_race" "$log"; then
  echo "FAIL race miss: no missing race reported, see $log"
  exit 1
fi

# A failure other than a missing race is no listed miss
if grep '%Error' "$log" | grep -Evq "$no_race"; then
  echo "FAIL race miss: other errors in $log"
  exit 1
fi
grep -Eo "$no_race" "$log" | sed 's/^/listed miss: /'
echo "PASS race miss"
