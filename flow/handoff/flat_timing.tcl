# Flat timing of the final database at one corner, for the hand-off

# Loads the database with its parasitics and the project's SDC of one mode,
# as sign-off times it, and writes a JSON file with:
#   - the reference register that each port budget counts from, with its
#     late and early clock arrival and the mean over the clock's registers;
#   - the worst setup and hold slack, and each port's setup and hold slack;
#   - the parasitics' annotation: drivers without parasitics that drive a load.
# Inputs come from the environment: HANDOFF_LIBS (Liberty files of the corner),
# HANDOFF_ODB, HANDOFF_SPEF, HANDOFF_SDC, HANDOFF_MODE, HANDOFF_CORNER and
# HANDOFF_OUT.

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc elapsed {} {
  return "[expr {[clock seconds] - $::start_time}] s"
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# a slack in ps, or null where no path is timed
proc json_slack {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return null
  }
  return [format %.3f $value]
}

set start_time [clock seconds]
set liberty_files [require_env HANDOFF_LIBS]
set odb_file [require_env HANDOFF_ODB]
set spef_file [require_env HANDOFF_SPEF]
set sdc_file [require_env HANDOFF_SDC]
set mode [require_env HANDOFF_MODE]
set corner [require_env HANDOFF_CORNER]
set out_file [require_env HANDOFF_OUT]

# load the corner's libraries and the database
foreach liberty_file $liberty_files {
  read_liberty $liberty_file
}
read_db $odb_file
puts "flat_timing: $mode $corner: database loaded ([elapsed])"

# read the parasitics (OpenSTA takes the divider from the file)
read_spef $spef_file
puts "flat_timing: parasitics read ([elapsed])"

# drivers without parasitics whose net has a load
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation_text [sta::redirect_string_end]
set unannotated_loaded {}
set unannotated_unloaded 0
set partial ""
set unannotated ""
foreach line [split $annotation_text "\n"] {
  if {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
  } elseif {[regexp {Found (\d+) unannotated drivers} $line -> count]} {
    set unannotated $count
  }
}
if {$partial eq "" || $unannotated eq ""} {
  puts "FAIL annotation: report_parasitic_annotation gave no counts"
  exit 1
}
set in_partial 0
foreach line [split $annotation_text "\n"] {
  if {[string match "*partially unannotated*" $line]} {
    set in_partial 1
    continue
  }
  set name [string trim $line]
  if {$in_partial || $name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    puts "FAIL annotation: unannotated driver $name not found"
    exit 1
  }
  # a pin without a net gives NULL
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {$net ni {"" NULL}} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] in {input inout}} {
        incr loads
      }
    }
    foreach other [get_ports -quiet -of_objects $net] {
      if {[get_property $other direction] in {output inout}} {
        incr loads
      }
    }
  }
  if {$loads > 0} {
    lappend unannotated_loaded $name
  } else {
    incr unannotated_unloaded
  }
}
if {[llength $unannotated_loaded] + $unannotated_unloaded != $unannotated} {
  puts "FAIL annotation: $unannotated unannotated drivers reported, [expr {[llength $unannotated_loaded] + $unannotated_unloaded}] read"
  exit 1
}
puts "flat_timing: [llength $unannotated_loaded] loaded drivers without parasitics, $partial partially annotated, $unannotated_unloaded without a load ([elapsed])"

# the project's constraints, measured after the tree
set ::clock_tree_built 1
source $sdc_file
puts "flat_timing: constraints read ([elapsed])"

# worst slacks, which time the whole design
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
puts "flat_timing: worst setup [format %.3f $worst_setup] ps, hold [format %.3f $worst_hold] ps ([elapsed])"

# the reference register of each port budget
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set pin $::clock_arrival::chosen($key)
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set mean [mean_clock_arrival $clock]
  puts "flat_timing: $clock reference $label late [format %.3f $late] early [format %.3f $early] mean [format %.3f $mean]"
  lappend references "[json_string $clock]: {\"pin\": [json_string $label], \"late_ps\": [format %.3f $late], \"early_ps\": [format %.3f $early], \"mean_ps\": [format %.3f $mean]}"
}
if {![llength $references]} {
  puts "FAIL references: the SDC chose no reference register"
  exit 1
}

# each port's setup and hold slack (clock ports aside)
set clock_ports {}
set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
foreach port [all_inputs] {
  if {[get_full_name $port] ni $data_inputs} {
    lappend clock_ports [get_full_name $port]
  }
}
set port_rows {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output} || $name in $clock_ports} {
    continue
  }
  set setup [json_slack [get_property $port slack_max]]
  set hold [json_slack [get_property $port slack_min]]
  lappend port_rows "[json_string $name]: {\"direction\": \"$direction\", \"setup\": $setup, \"hold\": $hold}"
}

# the JSON file
set out [open $out_file w]
puts $out "{"
puts $out " \"mode\": [json_string $mode], \"corner\": [json_string $corner],"
puts $out " \"spef\": [json_string $spef_file],"
puts $out " \"worst_setup_ps\": [json_slack $worst_setup], \"worst_hold_ps\": [json_slack $worst_hold],"
puts $out " \"annotation\": {\"partial\": $partial, \"unloaded\": $unannotated_unloaded, \"loaded\": \[[join [lmap name $unannotated_loaded {json_string $name}] {, }]\]},"
puts $out " \"references\": {[join $references {, }]},"
puts $out " \"ports\": {"
puts $out "  [join $port_rows ",\n  "]"
puts $out " }"
puts $out "}"
close $out
puts "flat_timing: wrote $out_file ([elapsed])"
