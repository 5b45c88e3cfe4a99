# Hold misses by clock pair and endpoint kind, one corner a session

# Inputs come from the environment: HOLD_REPORT_ODB (database),
# HOLD_REPORT_CORNER (SS or FF), HOLD_REPORT_SDC (constraints),
# HOLD_REPORT_MARGIN (ps; endpoints below it are counted) and, for a routed
# database, HOLD_REPORT_SPEF. Without SPEF the placement estimate is used,
# with clock wires on M5 as in the flow.
proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

set odb_file [require_env HOLD_REPORT_ODB]
set corner [require_env HOLD_REPORT_CORNER]
set sdc_file [require_env HOLD_REPORT_SDC]
set margin [require_env HOLD_REPORT_MARGIN]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# one corner's libraries
# The platform's own file versions (config.mk of asap7); SIMPLE RVT has a second, later one.
set libraries {}
foreach vt {L R SL} {
  foreach {group version extension} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz \
                                      SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
    set library $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${version}${extension}
    if {![file exists $library]} {
      puts "FAIL setup: no $library"
      exit 1
    }
    lappend libraries $library
  }
}
foreach library $libraries {
  read_liberty $library
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_db $odb_file
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
if {[info exists ::env(HOLD_REPORT_SPEF)] && $::env(HOLD_REPORT_SPEF) ne ""} {
  read_spef $::env(HOLD_REPORT_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# endpoint kind: the pin's name, or "sram" for a macro pin
proc endpoint_kind {pin} {
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  if {[string match fakeram* $ref]} {
    return sram
  }
  if {[string match ICG* $ref]} {
    return gate
  }
  return [get_property $pin lib_pin_name]
}

set path_ends [find_timing_paths -path_delay min -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $margin]
set groups [dict create]
set worst_paths [dict create]
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  set endpoint [get_property $path_end endpoint]
  set launch [get_property [get_property $path_end startpoint_clock] name]
  set capture [get_property [get_property $path_end endpoint_clock] name]
  set key "$launch $capture [endpoint_kind $endpoint]"
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 0.0 0.0]
    dict set worst_paths $key ""
  }
  lassign [dict get $groups $key] count total worst
  if {$count == 0 || $slack < $worst} {
    set worst $slack
    dict set worst_paths $key [get_full_name $endpoint]
  }
  dict set groups $key [list [expr {$count + 1}] [expr {$total + $slack}] $worst]
}

puts "hold_report: corner $corner, endpoints under $margin ps: [llength $path_ends]"
puts [format "%-9s %-9s %-6s %7s %11s %9s  %s" launch capture pin count total_ps worst_ps "worst endpoint"]
foreach key [lsort [dict keys $groups]] {
  lassign $key launch capture kind
  lassign [dict get $groups $key] count total worst
  puts [format "%-9s %-9s %-6s %7d %11.1f %9.1f  %s" $launch $capture $kind $count $total $worst \
    [dict get $worst_paths $key]]
}
