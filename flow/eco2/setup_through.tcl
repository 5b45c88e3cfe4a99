# ECO 2 step 3 (measure; step 7 of the plan), setup: the worst path through
# each layout net that the edit gave new pins

# The edit hangs the ECO's spare gates on existing nets: the plan's reused
# nets (rst_core_n, the settings gates' enables and others) and the used
# spare flops' QN nets (eco/spare_assign.py lists them in its Tcl lists as
# eco_spare_reused_nets, and in spares.txt with the pins and the estimated
# wire that each gains). The paths through those nets existed before the
# ECO, and now carry more load and wire; the hold measure of step 3 does not
# time their setup (design review E2R-9). This session times setup at one
# corner on the routed, extracted database and writes, for each net, the
# worst setup slack of the paths through its driver, the endpoint, and the
# net's routed length before (the start database) and after the route.
#
# It fails (exit 1, after writing the record) when a net is not in the
# database, has no driver, has no timed path through it, or has a slack
# under the margin.
#
# Inputs: ECO2_SETUP_IN (the routed database), ECO2_SETUP_BEFORE (the start
# database), ECO2_SETUP_SPEF, ECO2_SETUP_SDC, ECO2_SETUP_CORNER,
# ECO2_ASSIGN_TCL, ECO2_SETUP_MARGIN (ps), ECO2_SETUP_RECORD.

source [file join [file dirname [info script]] .. eco1 common.tcl]

set input_odb [eco_require_env ECO2_SETUP_IN]
set before_odb [eco_require_env ECO2_SETUP_BEFORE]
set spef_file [eco_require_env ECO2_SETUP_SPEF]
set sdc_file [eco_require_env ECO2_SETUP_SDC]
set corner [eco_require_env ECO2_SETUP_CORNER]
set assign_file [eco_require_env ECO2_ASSIGN_TCL]
set margin [eco_require_env ECO2_SETUP_MARGIN]
set record_file [eco_require_env ECO2_SETUP_RECORD]

source $assign_file
if {![info exists eco_spare_reused_nets] || [llength $eco_spare_reused_nets] == 0} {
  puts "FAIL setup_through: $assign_file lists no layout net that gains pins (eco_spare_reused_nets)"
  exit 1
}

# a net's routed length in um, or -1 without a wire
proc routed_um {block net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return -1
  }
  return [expr {double([$wire length]) / [$block getDbUnitsPerMicron]}]
}

proc find_block_net {block name} {
  set net [$block findNet [eco_escaped $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  return $net
}

# the lengths before the ECO, from the start database, read on its own
set before_db [odb::dbDatabase_create]
odb::read_db $before_db $before_odb
set before_block [[$before_db getChip] getBlock]
set before_um [dict create]
foreach name $eco_spare_reused_nets {
  set net [find_block_net $before_block $name]
  dict set before_um $name [expr {$net eq "NULL" ? -1 : [routed_um $before_block $net]}]
}
odb::dbDatabase_destroy $before_db

eco_read_corner_libraries $corner
read_db $input_odb
set block [ord::get_db_block]
read_spef $spef_file
# The constraints come after the parasitics, as in flow/eco_route_hold.tcl.
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1

proc length_text {um} {
  if {$um < 0} {
    return "unrouted"
  }
  return [format "%.2f" $um]
}

set failures {}
set lines {}
foreach name $eco_spare_reused_nets {
  set net [find_block_net $block $name]
  if {$net eq "NULL"} {
    lappend failures "$name: no such net in $input_odb"
    continue
  }
  # the net's driver: an instance pin, or an input port
  set through ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set through [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set driver "[eco_plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set through [get_ports -quiet [$bterm getName]]
      set driver "port [$bterm getName]"
    }
  }
  if {$through eq ""} {
    lappend failures "$name: no driver that the timer finds"
    continue
  }
  set path_ends [find_timing_paths -through $through -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    lappend failures "$name: no timed path through $driver"
    continue
  }
  set path_end [lindex $path_ends 0]
  set slack [get_property $path_end slack]
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set after_um [routed_um $block $net]
  lappend lines [format "%s %.2f %s %s %s" $name $slack $endpoint \
    [length_text [dict get $before_um $name]] [length_text $after_um]]
  if {$slack < $margin} {
    lappend failures [format "%s: %.2f ps through %s at %s, under %s ps" $name $slack $driver $endpoint $margin]
  }
}

set record [open $record_file w]
puts $record "# net, worst setup slack (ps) at $corner through its driver, endpoint, routed um before and after"
foreach line $lines {
  puts $record $line
}
foreach failure $failures {
  puts $record "FAIL $failure"
}
close $record

puts "setup_through: $corner, [llength $lines] of [llength $eco_spare_reused_nets] nets timed under $sdc_file, written to $record_file"
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL setup_through: $failure"
  }
  exit 1
}
puts "setup_through: every path through the [llength $eco_spare_reused_nets] nets meets $margin ps of setup slack at $corner"
