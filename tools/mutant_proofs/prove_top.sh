#!/bin/bash
# ============================================================================
# prove_top.sh : a mutant's block synthesis against the RTL, by eqcheck
# ============================================================================
#
# tools/mutant_proofs/prove_top.sh NAME, from the project's root, with
# SLOW_LIBS set. The job is the block's own (equiv_job.yaml, mode replace,
# stages of the mutant's synthesis as hints).

set -euo pipefail

name=$1
threads=${THREADS:-4}
lanes=${LANES:-1}
budget=${BUDGET:-1800}
root=$(pwd -P)
mkdir -p build/mutant_proofs
work=$(cd build/mutant_proofs && pwd -P)/${name}_top

# Mutated sources
rm -rf "$work"
mkdir -p "$work/in" "$work/mutated"
cp -r rtl sdc "$work/mutated/"
patch --quiet -d "$work/mutated" -p1 < "tools/mutant_proofs/$name.patch"

mapfile -t files < <(grep -Ev '^[[:space:]]*(#|//|$)' rtl/files.f)
lib_options=()
for lib in $SLOW_LIBS; do
  lib_options+=(--lib "$lib")
done

# Reference of the original RTL
start=$(date +%s)
gatesyn ref --top ssbm "${lib_options[@]}" -G LANES=$lanes -o "$work/in/ssbm_ref.v" \
  --findings "$work/in/findings.txt" "${files[@]}" > "$work/reference.log" 2>&1
if grep -H 'can pass the end' "$work/in/findings.txt"; then
  exit 2
fi

# Block synthesis of the mutated RTL
(cd "$work/mutated" && SSBM_LIBS="$SLOW_LIBS" gatesyn "$root/tools/synth.tcl" $lanes "$work/synth" $threads) \
  > "$work/synth.log" 2>&1
cp "$work/synth/ssbm.v" "$work/in/ssbm.v"
cp -r "$work/synth/stages" "$work/in/stages"
echo "$name: reference and synthesis, $(( $(date +%s) - start )) s"

liberty=$(printf "'%s', " $SLOW_LIBS)
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@CONSTANTS@||" -e "s|@HINTS@|'in/stages'|" \
    -e "s|@THREADS@|$threads|" -e "s|^budget_wall_s:.*|budget_wall_s: $budget|" \
    "$root/tools/equiv_job.yaml" > "$work/job.yaml"

# Only exit 0 passes: 1 is a difference, 2 no answer
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
echo "$name (top): ssbm, exit $status, $(( $(date +%s) - start )) s, $threads threads" | tee result.txt
grep -E 'Verdict|diagnosis' run.log | tail -4 | tee -a result.txt || true
exit $status
