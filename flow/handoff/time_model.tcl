# Times a Liberty model of the block on its own, as the top would

# The model sits in a wrapper whose ports are the block's; the context SDC of
# flow/handoff/write_sdc.py gives clk_core, the drivers, loads, derates and
# the port budgets as numbers. Writes each port's setup and hold slack as JSON.
# Inputs come from the environment: HANDOFF_LIBS (the libraries of the
# drivers), HANDOFF_MODEL, HANDOFF_WRAPPER, HANDOFF_TOP, HANDOFF_SDC and
# HANDOFF_OUT.

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

# a slack in ps, or null where no path is timed
proc json_slack {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return null
  }
  return [format %.3f $value]
}

# the worst slack of the paths from an input or to an output; none for a port
# that no path crosses (the pin property gives a number for a constant port)
proc port_slack {port direction side} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -sort_by_slack]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -sort_by_slack]
  }
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

foreach liberty_file [require_env HANDOFF_LIBS] {
  read_liberty $liberty_file
}
read_liberty [require_env HANDOFF_MODEL]
read_verilog [require_env HANDOFF_WRAPPER]
link_design [require_env HANDOFF_TOP]
source [require_env HANDOFF_SDC]
set_propagated_clock [all_clocks]
puts "time_model: worst setup [format %.3f [worst_slack -max]] ps, hold [format %.3f [worst_slack -min]] ps"

# each port's setup and hold slack (clock ports aside)
set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
set rows {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "input" && $name ni $data_inputs} {
    continue
  }
  set setup [json_slack [port_slack $port $direction max]]
  set hold [json_slack [port_slack $port $direction min]]
  lappend rows "\"$name\": {\"direction\": \"$direction\", \"setup\": $setup, \"hold\": $hold}"
}
set out [open [require_env HANDOFF_OUT] w]
puts $out "{\"ports\": {\n  [join $rows ",\n  "]\n}}"
close $out
puts "time_model: wrote [require_env HANDOFF_OUT]"
