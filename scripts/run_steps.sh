#!/bin/bash
# ============================================================================
# run_steps.sh : make targets in stages, with a pass and fail count
# ============================================================================
#
# run_steps.sh LOG_DIR STAGE...
#
# Stages run one after another. A stage holds chains joined by commas, which
# run side by side, and a chain holds targets joined by '>', which run in
# turn. A target written TARGET^OTHER runs only if OTHER passed, and counts
# as skipped otherwise. A failed target stops nothing, and its log stays in
# LOG_DIR.

set -u

log_dir=$1
shift
mkdir -p "$log_dir"
results=$log_dir/results.txt
: > "$results"

run_chain() {
  local chain=$1 step target needs start
  IFS='>' read -ra steps <<< "$chain"
  for step in "${steps[@]}"; do
    target=${step%%^*}
    needs=
    [[ $step == *^* ]] && needs=${step#*^}

    if [[ -n $needs ]] && ! grep -qx "pass $needs" "$results"; then
      printf 'SKIP  %-16s (%s did not pass)\n' "$target" "$needs"
      echo "skip $target" >> "$results"
      continue
    fi

    start=$SECONDS
    if make --no-print-directory "$target" > "$log_dir/$target.log" 2>&1; then
      echo "pass $target" >> "$results"
      printf 'PASS  %-16s %5d s\n' "$target" $((SECONDS - start))
    else
      echo "fail $target" >> "$results"
      printf 'FAIL  %-16s %5d s   %s\n' "$target" $((SECONDS - start)) "$log_dir/$target.log"
    fi
  done
}

for stage in "$@"; do
  IFS=',' read -ra chains <<< "$stage"
  for chain in "${chains[@]}"; do
    run_chain "$chain" &
  done
  wait
done

# Ends of the failed logs, after every stage so that chains don't mix
for target in $(sed -n 's/^fail //p' "$results"); do
  echo "---- $target"
  tail -15 "$log_dir/$target.log"
done

passed=$(grep -c '^pass ' "$results")
failed=$(grep -c '^fail ' "$results")
skipped=$(grep -c '^skip ' "$results")
echo "$passed passed, $failed failed, $skipped skipped"
[[ $failed -eq 0 ]]
