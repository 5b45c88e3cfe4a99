# Loads one hand-off SDC on the final netlist in OpenSTA

# flow/handoff/check_sdc.py reads this session's log: every warning or error
# between the begin and end lines is a failure.
# Inputs come from the environment: HANDOFF_LIBS (Liberty files),
# HANDOFF_NETLIST, HANDOFF_CELL and HANDOFF_SDC.

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

set sdc_file [require_env HANDOFF_SDC]
foreach liberty_file [require_env HANDOFF_LIBS] {
  read_liberty $liberty_file
}
read_verilog [require_env HANDOFF_NETLIST]
link_design [require_env HANDOFF_CELL]
puts "load_sdc: netlist linked, [llength [get_cells *]] instances"

puts "load_sdc: begin $sdc_file"
if {[catch {source $sdc_file} message]} {
  puts "Error: $message"
}
puts "load_sdc: end $sdc_file"

# what the constraints hold
puts "load_sdc: [llength [all_clocks]] clocks: [lsort [lmap clock [all_clocks] {get_full_name $clock}]]"
