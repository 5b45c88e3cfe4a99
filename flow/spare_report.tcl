# Spare-cell report: count, area, clock sinks and power of the spare cells

# One corner a session (TT by default, sign-off's power corner). Power is
# OpenSTA's report_power with the SDC's clocks and a default input activity
# (set_power_activity -input -activity 0.1): the spare gates' inputs are
# tied (activity 0 on the tie outputs below), so they leak and do not switch; the spare flops
# switch only their clock pins. The figures compare the spares with the whole block under the
# same activity, which is not sign-off's workload activity.
#
# Inputs: SPARE_REPORT_ODB, SPARE_REPORT_LIBS, SPARE_REPORT_SPEF (optional;
# without it the placement estimate), SPARE_REPORT_SDC (default the func SDC).

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

set odb_file [require_env SPARE_REPORT_ODB]
set liberty_files [require_env SPARE_REPORT_LIBS]
set sdc_file constraints/anthem_mlse_func.sdc
if {[info exists ::env(SPARE_REPORT_SDC)] && $::env(SPARE_REPORT_SDC) ne ""} {
  set sdc_file $::env(SPARE_REPORT_SDC)
}

foreach liberty_file $liberty_files {
  read_liberty $liberty_file
}
read_db $odb_file
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
if {[info exists ::env(SPARE_REPORT_SPEF)] && $::env(SPARE_REPORT_SPEF) ne ""} {
  if {![file exists $::env(SPARE_REPORT_SPEF)]} {
    puts "FAIL setup: no parasitics file $::env(SPARE_REPORT_SPEF)"
    exit 1
  }
  read_spef $::env(SPARE_REPORT_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}
set_power_activity -input -activity 0.1
# The tie cells' outputs are constant: activity 0 here, so that no default
# activity reaches the spare gates through them.
set tie_pins [get_pins -quiet spare_tielo_*/L]
if {[llength $tie_pins] > 0} {
  set_power_activity -pins $tie_pins -activity 0 -duty 0
}

# the spares by kind
set block [ord::get_db_block]
set kinds [dict create]
set areas [dict create]
set spare_names {}
set flop_names {}
set gate_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_([a-z0-9]+)_i\d\d_\d+$} $name -> kind]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr kinds $kind
  dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] + $area : $area}]
  lappend spare_names $name
  if {[string match dff* $kind]} {
    lappend flop_names $name
  } else {
    lappend gate_names $name
  }
}
if {[llength $spare_names] == 0} {
  puts "FAIL count: no spare cell in $odb_file"
  exit 1
}
set total_area 0.0
foreach kind [lsort [dict keys $kinds]] {
  set total_area [expr {$total_area + [dict get $areas $kind]}]
  puts [format "spare_report: kind %-8s %5d cells %8.2f um2" $kind [dict get $kinds $kind] [dict get $areas $kind]]
}
puts [format "spare_report: %d spare cells, %.2f um2" [llength $spare_names] $total_area]

# each spare flop's clock arrival (late, ps) and its leaf net
foreach name $flop_names {
  set pin [get_pins $name/CLK]
  set arrival [get_property $pin arrival_max_rise]
  set net [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
  puts [format "spare_report: flop %-24s arrival %7.1f ps on %s" $name [expr {$arrival}] [$net getName]]
}

# power: the block, the spare gates and ties, and the spare flops
set design [sta::design_power [sta::cmd_scene]]
puts [format "spare_report: block power %.4f mW (internal %.4f, switching %.4f, leakage %.4f)" \
  [expr {[lindex $design 3] * 1e3}] [expr {[lindex $design 0] * 1e3}] [expr {[lindex $design 1] * 1e3}] [expr {[lindex $design 2] * 1e3}]]
foreach {label names} [list gates_and_ties $gate_names flops $flop_names] {
  set internal 0.0
  set switching 0.0
  set leakage 0.0
  foreach name $names {
    set values [sta::instance_power [get_cells $name] [sta::cmd_scene]]
    set internal [expr {$internal + [lindex $values 0]}]
    set switching [expr {$switching + [lindex $values 1]}]
    set leakage [expr {$leakage + [lindex $values 2]}]
  }
  puts [format "spare_report: %s power %.4f mW (internal %.4f, switching %.4f, leakage %.4f)" $label \
    [expr {($internal + $switching + $leakage) * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
}
