# Hold repair one corner a session

# With both corners loaded, the flow sees a divided clock with the slow
# corner's latency up to its root gate at the fast corner too, and its hold
# repair stalled on this design (runs/first-pass.rst). Here one corner's
# libraries are read, as sign-off reads them, and hold is repaired against
# that corner alone; setup is guarded at the same corner.
#
# Inputs come from the environment: HOLD_REPAIR_IN and HOLD_REPAIR_OUT
# (databases), HOLD_REPAIR_CORNER (SS or FF), HOLD_REPAIR_SDC (constraints)
# and HOLD_REPAIR_MARGIN (ps).
proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

set input_odb [require_env HOLD_REPAIR_IN]
set output_odb [require_env HOLD_REPAIR_OUT]
set corner [require_env HOLD_REPAIR_CORNER]
set sdc_file [require_env HOLD_REPAIR_SDC]
set margin [require_env HOLD_REPAIR_MARGIN]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# the platform's own file versions (config.mk of asap7)
foreach vt {L R SL} {
  foreach {group version extension} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz \
                                      SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${version}${extension}
  }
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_db $input_odb
set ::clock_tree_built 1
source $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# the flow's cell list: the platform's dont-use list and DFFHQx4
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

report_worst_slack -min -digits 1
report_tns -min -digits 1
repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1

detailed_placement
check_placement -verbose
write_db $output_odb
puts "repair_hold: wrote $output_odb"
