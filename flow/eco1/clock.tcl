# ECO 1 step 3, clock: each new flop on the nearest leaf of its clock's tree

# The plan names the clock gate whose enable the new flop's gate in the
# patched synthesis has. The new flops below one gate join one leaf net below
# it, the one whose buffer is nearest their centre as placed, so that the scan
# step stitches them as one run on one leaf; no tree cell is added or moved.
# The leaf's arrival then differs from its other sinks' by the few microns of
# wire to the new pin: eco_clock_report measures the trees at SS, TT and FF
# on the extracted final database against the 80 ps skew limit.
#
# Inputs: ECO1_IN, ECO1_OUT, ECO1_PLAN_TCL, ECO1_RECORD.

source [file join [file dirname [info script]] common.tcl]

set input_odb [eco_require_env ECO1_IN]
set output_odb [eco_require_env ECO1_OUT]
set plan_file [eco_require_env ECO1_PLAN_TCL]
set record_file [eco_require_env ECO1_RECORD]

read_db $input_odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source $plan_file

# the new flops by the clock gate above them
set groups [dict create]
foreach flop $eco_plan_flops {
  lassign $flop name master_name pins gate_name
  set inst [eco_find_inst $name]
  if {$inst eq "NULL" || [eco_find_inst $gate_name] eq "NULL"} {
    error "clock: no flop $name or clock gate $gate_name"
  }
  if {[[$inst findITerm CLK] getNet] ne "NULL"} {
    error "clock: $name is clocked already, by [[[$inst findITerm CLK] getNet] getName]"
  }
  dict lappend groups $gate_name $inst
}

# all new flops of a gate on one leaf: the leaf whose buffer is nearest their
# centre, so that the scan step can stitch them as one run on that leaf
set record {}
dict for {gate_name insts} $groups {
  set gate [eco_find_inst $gate_name]
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [eco_centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best ""
  foreach leaf [eco_tree_leaves $gate] {
    lassign $leaf buffer net sinks
    lassign [eco_centre $buffer] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $buffer $net $sinks]
    }
  }
  if {$best eq ""} {
    error "clock: no leaf below $gate_name"
  }
  lassign $best distance buffer net sinks
  foreach inst $insts {
    [$inst findITerm CLK] connect $net
    lassign [eco_centre $inst] fx fy
    lassign [eco_centre $buffer] bx by
    set distance_um [format %.2f [expr {double(abs($bx - $fx) + abs($by - $fy)) / $dbu}]]
    puts "clock: [eco_plain [$inst getName]] on [$net getName] ([$buffer getName], $sinks sinks before), $distance_um um from its buffer"
    lappend record "leaf [eco_plain [$inst getName]] [$buffer getName] [$net getName] $sinks $distance_um"
  }
  eco_touch_net $net
}

eco_write_record $record_file [concat [list "flops_clocked [llength $record]"] $record]
write_db $output_odb
puts "clock: wrote $output_odb"
