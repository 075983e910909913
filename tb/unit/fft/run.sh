#!/bin/sh
# ============================================================================
# run.sh : builds and runs the transform, RE buffer and scheduler checks
# ============================================================================
set -e
here=$(cd "$(dirname "$0")" && pwd)
"$here/build.sh"
"$here/build_sched.sh"
status=0
python3 "$here/run_fft.py" || status=1
"$here/obj_sched/Vtb_rebuf_sched" | grep -v '^-' || status=1
"$here/obj_sched/Vtb_rebuf_sched" | grep -q ' 0 failed' || status=1
if "$here/obj_sched/Vtb_rebuf_sched" +fault | grep -q ' 0 failed'; then
  echo "tb_rebuf_sched +fault passed, a failure was expected"
  status=1
else
  echo "tb_rebuf_sched +fault failed as expected"
fi
exit $status
