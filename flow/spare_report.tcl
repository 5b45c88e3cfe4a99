# Spare-cell report: count, area, clock sinks and power of the spare cells

# One corner a session: with several corners loaded, the fast view gets the
# slow delays. make spare_report runs one session at each of SS, TT and FF
# and scripts/spare_arrivals.py joins the spare flops' clock arrivals of the
# three. The checks below do not depend on the corner and run in each
# session. Power is reported at TT only, sign-off's power corner: OpenSTA's
# report_power with the SDC's clocks and a default input activity
# (set_power_activity -input -activity 0.1): the spare gates' inputs are
# tied (activity 0 on the tie outputs below), so they leak and do not switch; the spare flops
# switch only their clock pins. The figures compare the spares with the whole block under the
# same activity, which is not sign-off's workload activity.
#
# Inputs: SPARE_REPORT_ODB, SPARE_REPORT_CORNER (SS, TT or FF, the corner of
# SPARE_REPORT_LIBS), SPARE_REPORT_LIBS, SPARE_REPORT_SPEF (optional;
# without it the placement estimate), SPARE_REPORT_SDC (default the func SDC).

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

set odb_file [require_env SPARE_REPORT_ODB]
set corner [require_env SPARE_REPORT_CORNER]
if {$corner ni {SS TT FF}} {
  puts "FAIL setup: SPARE_REPORT_CORNER is $corner, not SS, TT or FF"
  exit 1
}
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
puts "spare_report: corner $corner, [llength $spare_names] spare cells in $odb_file"
# checks (the report fails on any miss):
# - every spare's supply pins are on supply nets of their kind;
# - every free spare flop (D on a spare tie net) is unobservable in
#   functional mode: its QN reaches, through buffers only, nothing but SI pins
#   of scan flops, which scan_en = 0 leaves unread. Sign-off's equiv cannot
#   decide such registers on the divided trees (signoff/pending); this check
#   stands in for it.
proc supply_misses {inst} {
  set misses {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend misses "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $misses
}

# the input pins that a net reaches through single-input buffers
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set found [concat $found [loads_through_buffers [$output getNet]]]
        continue
      }
    }
    lappend found $iterm
  }
  return $found
}

set supply_missing {}
set free_flops 0
set observable {}
foreach name $spare_names {
  set inst [$block findInst $name]
  set supply_missing [concat $supply_missing [supply_misses $inst]]
  if {![string match spare_dff* $name]} {
    continue
  }
  set data_net [[$inst findITerm D] getNet]
  if {$data_net eq "NULL" || ![string match spare_tie_* [$data_net getName]]} {
    continue
  }
  incr free_flops
  set output_net [[$inst findITerm QN] getNet]
  if {$output_net eq "NULL"} {
    continue
  }
  foreach load [loads_through_buffers $output_net] {
    set load_master [[[$load getInst] getMaster] getName]
    if {[[$load getMTerm] getName] ne "SI" || ![string match SDFH* $load_master]} {
      lappend observable "$name -> [[$load getInst] getName]/[[$load getMTerm] getName]"
    }
  }
}
puts "spare_report: supply pins of spares on no supply net of their kind: [llength $supply_missing]"
puts "spare_report: free spare flops (D tied): $free_flops; QN loads other than scan SI pins: [llength $observable]"
set check_failed 0
if {[llength $supply_missing] > 0} {
  puts "FAIL supply: [lrange $supply_missing 0 4]"
  set check_failed 1
}
if {[llength $observable] > 0} {
  puts "FAIL observable: [lrange $observable 0 4]"
  set check_failed 1
}

set total_area 0.0
foreach kind [lsort [dict keys $kinds]] {
  set total_area [expr {$total_area + [dict get $areas $kind]}]
  puts [format "spare_report: kind %-8s %5d cells %8.2f um2" $kind [dict get $kinds $kind] [dict get $areas $kind]]
}
puts [format "spare_report: %d spare cells, %.2f um2" [llength $spare_names] $total_area]

# each spare flop's clock arrival at this corner (late, rising, ps) and its leaf net
# A flop that no clock reaches fails the report: OpenSTA gives such a CLK pin
# an arrival of 0 (no net) or -INF (a net without a clock), not an error.
set no_arrival {}
foreach name $flop_names {
  set pin [get_pins $name/CLK]
  set arrival [get_property $pin arrival_max_rise]
  set net [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
  if {$net eq "NULL" || [llength [get_property $pin clocks]] == 0
      || ![string is double -strict $arrival] || !(abs($arrival) < 1e30)} {
    lappend no_arrival $name
    continue
  }
  puts [format "spare_report: flop %-24s arrival %7.1f ps at %s on %s" $name $arrival $corner [$net getName]]
}
if {[llength $no_arrival] > 0} {
  puts "FAIL arrival: [llength $no_arrival] spare flops without a clock arrival at $corner: [lrange $no_arrival 0 4]"
  set check_failed 1
}

# power at TT: the block, the spare gates and ties, and the spare flops
if {$corner eq "TT"} {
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
}

if {$check_failed} {
  puts "spare_report: FAIL"
  exit 1
}
puts "spare_report: PASS"
