# ============================================================================
# simulator.sh : four-state simulator hook for the project's own benches
# ============================================================================

# simulate_four_state TOP LOG [NAME=VALUE ...] -- FILES ...
# SIMULATOR_THREADS caps the threads of one simulation and its build (4 by
# default)
simulate_four_state() {
  local top=$1
  local log=$2
  shift 2
  local parameters=()
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    parameters+=(-G "$1")
    shift
  done
  shift
  poppy sim --timescale 1ps/1fs --top "$top" --seed 1 --threads "${SIMULATOR_THREADS:-4}" \
    --build-threads "${SIMULATOR_THREADS:-4}" \
    "${parameters[@]}" "$@" > "$log" 2>&1
}
