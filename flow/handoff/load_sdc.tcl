# Loads one hand-off SDC on the final netlist in OpenSTA

# flow/handoff/check_sdc.py reads this session's log: every warning or error
# between the begin and end lines is a failure, and so is a register without a
# rising clock.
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

# registers with a rising clock
# The timer leaves a register without a clock edge untimed and says nothing.
# Every register of this design takes the rising edge, so a register counts
# as clocked when a clock's rise reaches its clock pin. Under
# anthem_mlse_shift.sdc alone, the case on scan_en shuts the clock gates'
# rising arc (constraints/anthem_mlse_shift_flow.sdc gives the reason).
set registers 0
set unclocked {}
foreach clock_pin [all_registers -clock_pins] {
  incr registers
  set arrival [get_property $clock_pin arrival_max_rise]
  if {![string is double -strict $arrival] || [string match -nocase *inf* $arrival]} {
    lappend unclocked [get_full_name $clock_pin]
  }
}
puts "load_sdc: registers $registers, with a rising clock [expr {$registers - [llength $unclocked]}]"
foreach clock_pin [lrange $unclocked 0 9] {
  puts "load_sdc: no rising clock at $clock_pin"
}
