# ECO 1, leaf report: one leaf net of a clock tree, and the hold of chosen pins

# For the leaf net that the new flops hang on: its sinks, the span of their
# clock pins and the spread of their late clock arrival (ps) at one corner;
# then the hold slack (ps) at each pin listed, in the mode of the SDC given.
# Run on the start database and on the final one, one corner a session.
#
# The pins are the SI pins that the scan step changed: those of the new flops
# and of the flop after their run, read from the scan step's record (absent
# in the start database, the new flops' pins are listed as such).
#
# Inputs: ECO1_IN, ECO1_SPEF, ECO1_CORNER, ECO1_SDC, ECO1_SCAN_RECORD,
# ECO1_RECORD.

source [file join [file dirname [info script]] common.tcl]

set input_odb [eco_require_env ECO1_IN]
set spef_file [eco_require_env ECO1_SPEF]
set corner [eco_require_env ECO1_CORNER]
set sdc_file [eco_require_env ECO1_SDC]
set scan_record [eco_require_env ECO1_SCAN_RECORD]
set record_file [eco_require_env ECO1_RECORD]

# run INDEX LEAF_NET PREDECESSOR SUCCESSOR same_leaf=N FLOP... (odb names for
# the predecessor and successor, netlist names for the new flops)
set runs {}
set handle [open $scan_record r]
foreach line [split [read $handle] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "run"} {
    set flops [list [lindex $fields 4]]
    foreach name [lrange $fields 6 end] {
      lappend flops [eco_escaped $name]
    }
    lappend runs [list [lindex $fields 2] $flops]
  }
}
close $handle
if {[llength $runs] == 0} {
  error "leaf_report: no run in $scan_record"
}

eco_read_corner_libraries $corner
read_db $input_odb
read_spef $spef_file
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]

set lines {}
foreach run $runs {
  lassign $run leaf_name flop_names
  set net [eco_find_net $leaf_name]
  if {$net eq "NULL"} {
    error "leaf_report: no net $leaf_name"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set arrivals {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "leaf_report: no arrival at [$inst getName]"
    }
    lappend arrivals $arrival
    lassign [eco_centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set sinks [llength $arrivals]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set span_x [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
  set span_y [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  lappend lines "leaf $leaf_name" "sinks $sinks" \
    [format "span_um %.2f x %.2f" $span_x $span_y] \
    [format "arrival_ps %.2f to %.2f" $low $high] [format "spread_ps %.2f" [expr {$high - $low}]]
  foreach name $flop_names {
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
      lappend lines "hold_ps $name/SI absent"
      continue
    }
    set pin [get_pins $name/SI]
    lappend lines [format "hold_ps %s/SI %.2f" $name [get_property $pin slack_min]]
  }
}
eco_write_record $record_file $lines
puts [join $lines "\n"]
