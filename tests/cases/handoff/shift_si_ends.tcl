# Loads a hand-off SDC on tests/cases/handoff/shift_case.v as the hand-off's
# SDC check does (flow/handoff/load_sdc.tcl), then counts the timed path ends,
# setup and hold, at each scan flop's SI pin

source [file join [file dirname [info script]] .. .. .. flow handoff load_sdc.tcl]
foreach pin {u_flop0/SI u_flop1/SI} {
  set ends [find_timing_paths -to [get_pins $pin] -path_delay min_max]
  puts "shift_si_ends: $pin [llength $ends]"
}
