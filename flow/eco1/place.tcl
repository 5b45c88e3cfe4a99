# ECO 1 step 2, place: the new cells on free sites beside the logic they connect

# Each new cell goes to the free stretch of a row nearest the centre of the
# placed cells on its nets (nets of more than FANOUT_LIMIT pins are left out
# of the centre: a reset or enable net would pull it away). Fill and decap
# cells count as free: those under a new cell are taken out, and the fill
# step fills what stays empty. New flops are placed first, at the plan's
# centre of their cone; gates follow in the plan's order, from their inputs
# outward. detailed_placement then runs with every start cell LOCKED, which
# only confirms that the new cells sit legally, and no start cell may move.
#
# Inputs: ECO1_IN, ECO1_OUT, ECO1_PLAN_TCL, ECO1_RECORD.

source [file join [file dirname [info script]] common.tcl]

set input_odb [eco_require_env ECO1_IN]
set output_odb [eco_require_env ECO1_OUT]
set plan_file [eco_require_env ECO1_PLAN_TCL]
set record_file [eco_require_env ECO1_RECORD]
set fanout_limit 24

read_db $input_odb
set block [ord::get_db_block]
source $plan_file

set new_cells {}
foreach inst [eco_new_insts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend new_cells $inst
  }
}
puts "place: [llength $new_cells] unplaced new cells"

# the centre of the placed cells on an instance's nets
proc connected_centre {inst} {
  global fanout_limit
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set others [$net getITerms]
    if {[llength $others] > $fanout_limit} {
      continue
    }
    foreach other $others {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      lassign [eco_centre $other_inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return ""
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set places_before [eco_start_places]
set rows [eco_rows]
lassign [eco_row_occupancy $rows] taken fill
set removed_fill {}
set placed {}

# flops first, at the plan's centre of their cone
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach flop $eco_plan_flops {
  lassign $flop name master_name pins gate_name near_x near_y
  set inst [eco_find_inst $name]
  set target_x [expr {int($near_x * $dbu)}]
  set target_y [expr {int($near_y * $dbu)}]
  lappend removed_fill {*}[eco_place_on_free_sites $inst $target_x $target_y rows taken fill]
  lappend placed $inst
}

# then the gates, each once the cells on its nets give it a centre
set pending {}
foreach inst $new_cells {
  if {[lsearch -exact $placed $inst] < 0} {
    lappend pending $inst
  }
}
while {[llength $pending] > 0} {
  set progress 0
  set waiting {}
  foreach inst $pending {
    set centre [connected_centre $inst]
    if {$centre eq ""} {
      lappend waiting $inst
      continue
    }
    lassign $centre target_x target_y
    lappend removed_fill {*}[eco_place_on_free_sites $inst $target_x $target_y rows taken fill]
    lappend placed $inst
    incr progress
  }
  if {$progress == 0} {
    error "place: no placed neighbour for [llength $waiting] cells, among them [[lindex $waiting 0] getName]"
  }
  set pending $waiting
}

# legality with every start cell LOCKED
set saved [eco_lock_start_cells]
detailed_placement
eco_restore_start_cells $saved
check_placement -verbose
eco_check_unmoved $places_before place

# how far each new cell sits from its target and the fill taken out
set report {}
foreach inst $placed {
  lassign [$inst getLocation] x y
  lappend report "placed [eco_plain [$inst getName]] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
}
eco_write_record $record_file [concat [list "cells_placed [llength $placed]" "fill_removed [llength $removed_fill]" \
  "fill_removed_names [join $removed_fill { }]"] $report]
puts "place: [llength $placed] cells placed, [llength $removed_fill] fill cells taken out"
write_db $output_odb
puts "place: wrote $output_odb"
