# ECO 1, timing: worst setup and hold slack of one mode at one corner

# One corner a session (closing notes: several corners loaded mix a divided
# clock's latency). The parasitics are read before the constraints, as
# flow/eco_route_hold.tcl reads them: the port budgets' reference register is
# chosen when the SDC is read.
#
# Inputs: ECO1_IN, ECO1_SPEF, ECO1_CORNER, ECO1_SDC, ECO1_RECORD.

source [file join [file dirname [info script]] common.tcl]

set input_odb [eco_require_env ECO1_IN]
set spef_file [eco_require_env ECO1_SPEF]
set corner [eco_require_env ECO1_CORNER]
set sdc_file [eco_require_env ECO1_SDC]
set record_file [eco_require_env ECO1_RECORD]

eco_read_corner_libraries $corner
read_db $input_odb
read_spef $spef_file
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]

# OpenSTA's commands give the libraries' time unit, ps on ASAP7
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_checks -path_delay max -digits 2
report_checks -path_delay min -digits 2
eco_write_record $record_file [list \
  "setup_ps [format %.2f $setup]" \
  "hold_ps [format %.2f $hold]" \
  "setup_tns_ps [format %.2f $setup_tns]" \
  "hold_tns_ps [format %.2f $hold_tns]"]
puts "timing: $corner [file tail $sdc_file]: setup [format %.2f $setup] ps, hold [format %.2f $hold] ps"
