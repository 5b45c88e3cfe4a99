# ECO 1 step 3, clock: each new flop on the nearest leaf of its clock's tree

# The plan names the clock gate whose enable the new flop's gate in the
# patched synthesis has. The new flops below one gate join one leaf net below
# it, so that the scan step stitches them as one run on one leaf; no tree cell
# is added or moved. The leaf is the one, among those with room for them (at
# most 24 sinks, specification, Clock trees), whose sinks' box grows least in
# half perimeter when the flops join it: the place step put them inside the
# box of such a leaf (design review ECO-3). The record gives each leaf's span
# before and after.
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

# all new flops of a gate on one leaf: the leaf with room whose box the flops widen least
set leaf_size 24
set record {}
dict for {gate_name insts} $groups {
  set gate [eco_find_inst $gate_name]
  set best ""
  foreach leaf [eco_tree_leaves $gate] {
    lassign $leaf buffer net sinks
    if {$sinks + [llength $insts] > $leaf_size} {
      continue
    }
    lassign [eco_leaf_box $net] x0 y0 x1 y1
    set before [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
    foreach inst $insts {
      lassign [eco_centre $inst] x y
      set x0 [expr {min($x0, $x)}]
      set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]
      set y1 [expr {max($y1, $y)}]
    }
    set after [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
    if {$best eq "" || $after - $before < [lindex $best 0]} {
      set best [list [expr {$after - $before}] $buffer $net $sinks $before $after \
        [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
    }
  }
  if {$best eq ""} {
    error "clock: no leaf below $gate_name has room for [llength $insts] flops"
  }
  lassign $best growth buffer net sinks before after width height
  set span_line [format "span %s %d sinks %.2f um before, %d sinks %.2f um after (%.2f x %.2f um)" \
    [$net getName] $sinks $before [expr {$sinks + [llength $insts]}] $after $width $height]
  puts "clock: $span_line"
  lappend record $span_line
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
