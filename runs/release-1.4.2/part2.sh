#!/usr/bin/env bash
# Release 1.4.2, part 2 at a531b1e: ECO 3's sign-off with its corrected [frozen], then the hand-off.
cd /work/rel142_src
export FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk PYTHON_EXE=/opt/eda/bin/python3
LOG=/var/cache/anthem_rel142/logs
step() {
  local name=$1; shift
  echo "$(date -u +%H:%M:%S) start $name" >> $LOG/status.txt
  "$@" > $LOG/$name.log 2>&1
  local rc=$?
  echo "$(date -u +%H:%M:%S) end $name exit $rc" >> $LOG/status.txt
  return $rc
}
echo "part 2, commit $(git rev-parse HEAD)" >> $LOG/status.txt
step signoff_eco3_a531b1e signoff run signoff/anthem_mlse_eco3.toml -j 15 --record
rm -rf build/handoff
step handoff_a531b1e make -j2 handoff
echo "$(date -u +%H:%M:%S) part 2 done" >> $LOG/status.txt
