#!/bin/bash
# ============================================================================
# prove.sh : one mutant against the original RTL, by eqcheck
# ============================================================================
#
# tools/mutant_proofs/prove.sh NAME TOP CLOCKS RESETS KEYS [MODEL..], from
# the project's root, with SLOW_LIBS set. NAME.patch holds the mutant,
# CLOCKS is a list such as 'clk_core, clk_rx', RESETS a map such as
# 'rst_n: 0' and KEYS further job lines, or nothing. A MODEL is a macro's
# model, which both sides then take as logic in place of the macro.

set -euo pipefail

name=$1
top=$2
clocks=$3
resets=$4
keys=$5
shift 5
models=("$@")

threads=${THREADS:-4}
root=$(pwd -P)
mkdir -p build/mutant_proofs
work=$(cd build/mutant_proofs && pwd -P)/$name

# Sources, original and mutated
rm -rf "$work"
mkdir -p "$work/in" "$work/mutated"
cp -r rtl "$work/mutated/rtl"
patch --quiet -d "$work/mutated" -p1 < "tools/mutant_proofs/$name.patch"

mapfile -t files < <(grep -Ev '^[[:space:]]*(#|//|$)' rtl/files.f)
model_paths=()
for model in "${models[@]}"; do
  model_paths+=("$root/$model")
done

# A macro given as a model leaves the libraries
libs=()
for lib in $SLOW_LIBS; do
  keep=1
  for model in "${models[@]}"; do
    if [[ $(basename "$lib" .lib) == $(basename "$model" .sv) ]]; then
      keep=0
    fi
  done
  if (( keep )); then
    libs+=("$lib")
  fi
done
lib_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$lib")
done

# Reference of the original module
gatesyn ref --top "$top" "${lib_options[@]}" -o "$work/in/ref.v" --findings "$work/in/findings.txt" \
  "${files[@]}" "${model_paths[@]}" > "$work/reference.log" 2>&1

# Netlist of the mutated module
printf '%s\n' "${files[@]}" "${model_paths[@]}" > "$work/mutated/sources.f"
(cd "$work/mutated" && SSBM_LIBS="${libs[*]}" gatesyn "$root/tools/mutant_proofs/synth_module.tcl" \
  "$top" "$work/in/net.v" "$work/in/stages" "$threads" sources.f) > "$work/synth.log" 2>&1

liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@CLOCKS@|$clocks|" \
    -e "s|@RESETS@|$resets|" -e "s|@THREADS@|$threads|" \
    "$root/tools/mutant_proofs/job.yaml" > "$work/job.yaml"
if [[ -n $keys ]]; then
  printf '%s\n' "$keys" >> "$work/job.yaml"
fi

# Only exit 0 passes: 1 is a difference, 2 no answer
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
echo "$name: $top, exit $status, $(( $(date +%s) - start )) s" | tee result.txt
grep -E 'Verdict|diagnosis' run.log | tail -4 | tee -a result.txt || true
exit $status
