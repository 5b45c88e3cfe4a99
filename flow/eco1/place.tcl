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

# flops first, inside the box of the leaf that will clock them
# The specification's leaf (Clock trees) drives at most 24 registers within
# 20 um (half perimeter of the sinks' box). The new flops below one clock gate
# go to the leaf below that gate, nearest the plan's centre of their cone,
# whose sinks leave room for them and whose box spans at most 20 um; each
# flop's target is the point of that box nearest its cone's centre, so the
# leaf's span grows only by what free sites force (design review ECO-3). The
# clock step then puts them on the leaf whose box they widen least.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set leaf_size 24
set leaf_span_um 20.0
set flop_groups [dict create]
foreach flop $eco_plan_flops {
  dict lappend flop_groups [lindex $flop 3] $flop
}
set leaf_record {}
dict for {gate_name flops} $flop_groups {
  set gate [eco_find_inst $gate_name]
  if {$gate eq "NULL"} {
    error "place: no clock gate $gate_name"
  }
  set centre_x 0.0
  set centre_y 0.0
  foreach flop $flops {
    set centre_x [expr {$centre_x + [lindex $flop 4] / [llength $flops]}]
    set centre_y [expr {$centre_y + [lindex $flop 5] / [llength $flops]}]
  }
  set best ""
  foreach leaf [eco_tree_leaves $gate] {
    lassign $leaf buffer net sinks
    lassign [eco_leaf_box $net] x0 y0 x1 y1
    set span [expr {($x1 - $x0 + $y1 - $y0) / double($dbu)}]
    if {$sinks + [llength $flops] > $leaf_size || $span > $leaf_span_um} {
      continue
    }
    set distance [expr {abs(($x0 + $x1) / 2.0 / $dbu - $centre_x) + abs(($y0 + $y1) / 2.0 / $dbu - $centre_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net $sinks $span $x0 $y0 $x1 $y1]
    }
  }
  if {$best eq ""} {
    error "place: no leaf below $gate_name has room for [llength $flops] flops within $leaf_span_um um"
  }
  lassign $best distance net sinks span x0 y0 x1 y1
  puts [format "place: new flops below %s go to leaf %s (%d sinks, span %.2f um, box centre %.2f um from the cone)" \
    $gate_name [$net getName] $sinks $span $distance]
  lappend leaf_record [format "leaf_target %s %s %d %.2f" $gate_name [$net getName] $sinks $span]
  # Each flop goes to the free sites nearest the box's centre: aimed at the
  # point of the box nearest the cone, the flops of run spares-1's trial landed
  # outside it and the leaf spanned 21.3 um.
  foreach flop $flops {
    lassign $flop name master_name pins gate_name near_x near_y
    set inst [eco_find_inst $name]
    set target_x [expr {($x0 + $x1) / 2}]
    set target_y [expr {($y0 + $y1) / 2}]
    lappend removed_fill {*}[eco_place_on_free_sites $inst $target_x $target_y rows taken fill]
    lappend placed $inst
  }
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
  "fill_removed_names [join $removed_fill { }]"] $leaf_record $report]
puts "place: [llength $placed] cells placed, [llength $removed_fill] fill cells taken out"
write_db $output_odb
puts "place: wrote $output_odb"
