#!/usr/bin/env bash
# Release 1.4.2 run: every stage from a clean checkout of one commit.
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
echo "commit $(git rev-parse HEAD)" >> $LOG/status.txt
step check_tools scripts/check_tools.sh signoff || exit 1
# flow, tests and the ECO netlists side by side
step finish make finish &
pid_finish=$!
( step test make test; step eco_test make eco_test; step eco2_test make eco2_test; \
  step eco3_test make eco3_test; step reset_x_rtl make reset_x_rtl ) &
pid_tests=$!
( step eco_synth make eco_synth; step eco2_synth make eco2_synth ) &
pid_synth=$!
wait $pid_finish || { echo "finish failed" >> $LOG/status.txt; exit 1; }
wait $pid_synth
# frozen branch: reports, then sign-off
( step early make early; step check_floorplan make check_floorplan; \
  step measure make -k measure; step clock_report_cts make clock_report_cts; \
  step clock_report_final make clock_report_final; step clock_gating_report_final make clock_gating_report_final; \
  step scan_flush_final make scan_flush_final; step reset_x_final make reset_x_final; \
  step spare_report make spare_report; step synth_spares make synth_spares; \
  step signoff_frozen signoff run signoff/anthem_mlse.toml -j 15 --record ) &
pid_frozen=$!
# ECO branch: ECO 1 then ECO 2 on the final database
( step eco_stage make eco_stage && step eco2_stage make eco2_stage ) &
pid_eco=$!
wait $pid_tests
wait $pid_frozen
wait $pid_eco || { echo "eco stages failed" >> $LOG/status.txt; exit 1; }
# ECO sign-offs and reports
( step eco_synth_spares make eco_synth_spares; \
  step signoff_eco1 signoff run signoff/anthem_mlse_eco1.toml -j 8 --record; \
  for r in eco_clock_report eco_scan_flush eco_reset_x eco_timing eco_leaf_report eco_layout_image; do step $r make $r; done ) &
pid_e1=$!
( step eco2_synth_spares make eco2_synth_spares; \
  step signoff_eco2 signoff run signoff/anthem_mlse_eco2.toml -j 8 --record; \
  for r in eco2_clock_report eco2_scan_flush eco2_reset_x eco2_timing eco2_layout_image; do step $r make $r; done ) &
pid_e2=$!
wait $pid_e2
( step eco3_synth_spares make eco3_synth_spares; step eco3_taps make eco3_taps; \
  step signoff_eco3 signoff run signoff/anthem_mlse_eco3.toml -j 8 --record; \
  step handoff make -j2 handoff ) &
pid_e3=$!
wait $pid_e1
wait $pid_e3
echo "$(date -u +%H:%M:%S) all done" >> $LOG/status.txt
