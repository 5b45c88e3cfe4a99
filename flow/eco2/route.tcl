# ECO 2 step 2, route: the nets whose pins the edit changed, again

# As ECO 1's route step (flow/eco1/common.tcl, eco_route): each touched net
# is made anew and routed incrementally, every other wire stays where the
# router leaves it. The spare cells and their tie nets are dont_touch, and
# odb refuses to disconnect their pins, so dont_touch is cleared on the
# touched nets and the cells on them for the route and set again after it.
#
# Inputs: ECO2_IN, ECO2_OUT, ECO2_RECORD, ECO1_ROUTE_EXTRA (optional: the pins
# that DRT-1231 named in an earlier try, as eco/stage.mk's route step retries).

source [file join [file dirname [info script]] .. eco1 common.tcl]

set input_odb [eco_require_env ECO2_IN]
set output_odb [eco_require_env ECO2_OUT]
set record_file [eco_require_env ECO2_RECORD]

read_db $input_odb
set block [ord::get_db_block]

set held_nets {}
set held_insts {}
foreach net [eco_touched_nets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets [$net getName]
    $net setDoNotTouch 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      lappend held_insts [$inst getName]
      $inst setDoNotTouch 0
    }
  }
}
set held_insts [lsort -unique $held_insts]

set rerouted [eco_route $output_odb route]

foreach name $held_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: net $name is gone"
  }
  $net setDoNotTouch 1
}
foreach name $held_insts {
  [$block findInst $name] setDoNotTouch 1
}

eco_write_record $record_file [concat [list "nets_rerouted [llength $rerouted]"] [lmap name $rerouted {string cat "net " $name}]]
write_db $output_odb
puts "route: [llength $rerouted] nets routed again, dont_touch set again on [llength $held_nets] nets and [llength $held_insts] cells; wrote $output_odb"
