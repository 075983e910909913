#!/bin/bash
# ============================================================================
# power_workload.sh : sign-off power check of a build at any bench run
# ============================================================================
#
# power_workload.sh BUILD RUN OUT [THREADS]
#
# BUILD is a build folder with layout/ and synth/, RUN is a run of the bench
# (profile_rmw, slots, workload). Run from the project's root.

set -euo pipefail

if [[ $# -lt 3 || $# -gt 4 ]]; then
  echo "usage: $0 BUILD RUN OUT [THREADS]" >&2
  exit 2
fi
build=$(realpath "$1")
run=$2
out=$(realpath -m "$3")
threads=${4:-4}

if [[ ! -f signoff/ssbm.toml ]]; then
  echo "power_workload.sh: run from the project's root" >&2
  exit 2
fi
for file in "$build/layout/ssbm_final.def" "$build/synth/ssbm.v"; do
  if [[ ! -f $file ]]; then
    echo "power_workload.sh: $file is missing" >&2
    exit 1
  fi
done
if ! grep -q "\"+test=$run\"" design.json; then
  echo "power_workload.sh: $run is not a run of the bench in design.json" >&2
  exit 1
fi

# Configuration
# The bench's runs are longer than the workload (profile_rmw about 2.4 times,
# slots 3 times), so the sign-off's time-outs are doubled.
mkdir -p "$out"
config=$out/ssbm_power_$run.toml
cat > "$config" <<EOF
include  = ["signoff/ssbm.toml"]
name     = "ssbm-power-$run"
patience = 2

[power]
workload = "test=$run"
EOF

# Power check
status=0
signoff run "$config" --only power -j "$threads" --out "$out/signoff" \
  -D layout="$build/layout" -D synth="$build/synth" \
  > "$out/signoff.log" 2>&1 || status=$?
tail -n 5 "$out/signoff.log"
if [[ $status -ne 0 ]] || ! grep -q '^SIGNOFF PARTIAL' "$out/signoff.log"; then
  echo "power_workload.sh: the power check of $run did not finish, see $out/signoff.log" >&2
  exit 1
fi

# Groups
python3 scripts/power_groups.py "$out/signoff" --limits signoff/ssbm.limits.toml \
  --rst | tee "$out/groups.txt"
