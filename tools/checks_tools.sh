# ============================================================================
# checks_tools.sh : simulator hooks of the project's own checks
# ============================================================================

# simulate_reset_x rtl|netlist LOG TIMEOUT_S [DEFINE ...] -- FILES ...
# The netlist runs with the kit's cell models, whose timing paths and
# checks stay off.
simulate_reset_x() {
  local kind=$1
  local log=$2
  local limit=$3
  shift 3
  local options=()
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    options+=("+define+$1")
    shift
  done
  shift
  if [ "$kind" = netlist ]; then
    options+=(-nospecify)
  fi
  timeout --kill-after=10 "$limit" \
    poppy sim --timescale 1ps/1fs --top tb_reset_x --seed 1 "${options[@]}" "$@" > "$log" 2>&1
}
