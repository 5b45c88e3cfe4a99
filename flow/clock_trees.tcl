# Clock tree construction

# ORFS sources hooks inside a procedure, so the settings that the steps share live in ::clock_trees.
# The stage cells and fanouts follow the delay budget in the clocking section of the specification.
namespace eval clock_trees {
  variable root_gates [dict create \
    clk_core u_clk/u_gate_core/u_icg \
    clk_div2 u_clk/u_gate_div2/u_icg \
    clk_div4 u_clk/u_gate_div4/u_icg]
  # Clock cells are SLVT: each stage is about a fifth faster than in LVT, for a few hundred cells.
  variable root_cell ICGx4_ASAP7_75t_SL
  variable select_cell AO22x2_ASAP7_75t_SL
  variable trunk_cell BUFx24_ASAP7_75t_SL
  # stage cells, the most children a stage buffer drives, and the widest group it serves
  # (half perimeter, um), from the leaves up; the taps share out what the root gate drives
  variable levels {
    leaf   BUFx12_ASAP7_75t_SL  24  20
    branch BUFx16f_ASAP7_75t_SL  8  60
    tap    BUFx24_ASAP7_75t_SL   8   0
    root   BUFx24_ASAP7_75t_SL   6   0
  }
  variable unit_gate_cell ICGx4_ASAP7_75t_SL
  # leaves more than the window ahead of their tree's latest leaf get delay buffers of about a
  # step each (SS, placement estimate)
  variable balance_cell BUFx4_ASAP7_75t_SL
  variable balance_window 50
  variable balance_step 15
  # clk_core's tree is delayed to within align_margin ps of the earlier divided tree's mean
  # (SS, placement estimate), by buffers of align_cell after its root gate; at most align_limit
  variable align_cell BUFx24_ASAP7_75t_SL
  variable align_margin 5
  variable align_limit 4
  # An alignment buffer that takes clk_core's latest sink over its insertion limit (SS,
  # placement estimate) is taken back. The estimate reads later than extraction: in the first
  # complete run of release 1.1 two buffers gave a latest sink of 360.4 ps on the estimate and
  # 349.0 ps on the extracted final database, against 350 ps.
  variable align_insertion_limit 350
  variable align_chain {}
  variable stage_buffers {}
  # the source registers' delay chain
  variable source_buffer BUFx4_ASAP7_75t_L
  variable source_chain {}
  # The chain is sized on the placement estimate, which puts the trees later than extraction
  # does; the chain is almost all cell delay and moves less. In run full-pass routing took the
  # core tree's mean at SS from 565.1 to 494.1 ps and the chain's end only from 566.9 to 544.3 ps.
  variable source_target_offset 40
}

# location of an instance's centre (database units)
proc clock_trees_centre {instance} {
  set box [$instance getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# location of a load pin: an SRAM's clock pin where it is, any other at its cell's centre
proc clock_trees_load_point {iterm} {
  set instance [$iterm getInst]
  if {[[$instance getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return [clock_trees_centre $instance]
}

# a buffer of the tree, centred on a point
proc clock_trees_new_buffer {cell name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "clock_trees: no master $cell"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set x [expr {$x - [$master getWidth] / 2}]
  set y [expr {$y - [$master getHeight] / 2}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::clock_trees::stage_buffers $name
  return $buffer
}

# groups of at most size items and at most span um across (half perimeter; 0 for no bound)
# Each item is {key x y}. A group is split across its longer side, and the split gives each half a
# whole number of groups, so groups come out nearly equal in count.
proc clock_trees_bisect {items size span} {
  set count [llength $items]
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span_dbu [expr {$span * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set too_wide [expr {$span > 0 && $width + $height > $span_dbu}]
  if {$count <= 1 || ($count <= $size && !$too_wide)} {
    return [list $items]
  }
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set left_groups [expr {$groups / 2}]
  set split [expr {max(1, int(round(double($count) * $left_groups / $groups)))}]
  return [concat \
    [clock_trees_bisect [lrange $sorted 0 [expr {$split - 1}]] $size $span] \
    [clock_trees_bisect [lrange $sorted $split end] $size $span]]
}

# one stage of buffers between a net and its loads
# Loads are input iterms on the driving net. They are grouped by place, and each group gets a
# buffer at its centroid on a net of its own. Returns the new buffers' inputs.
proc clock_trees_add_stage {driving_net loads cell size span prefix {at {}}} {
  set block [ord::get_db_block]
  set items {}
  set index 0
  foreach load $loads {
    lassign [clock_trees_load_point $load] x y
    lappend items [list $index $x $y]
    incr index
  }
  set inputs {}
  set group_index 0
  foreach group [clock_trees_bisect $items $size $span] {
    set sum_x 0
    set sum_y 0
    foreach item $group {
      incr sum_x [lindex $item 1]
      incr sum_y [lindex $item 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {[llength $at] == 2} {
      lassign $at x y
    }
    set name ${prefix}_$group_index
    set buffer [clock_trees_new_buffer $cell $name $x $y]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driving_net
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set load [lindex $loads [lindex $item 0]]
      $load disconnect
      $load connect $net
    }
    lappend inputs [$buffer findITerm A]
    incr group_index
  }
  return $inputs
}

# loads of a clock net, by kind
proc clock_trees_loads {net} {
  set loads [dict create registers {} gates {} macros {}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set instance [$iterm getInst]
    set master [$instance getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
      dict lappend loads macros $iterm
    } elseif {[string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict lappend loads gates $iterm
    } elseif {[regexp {^(DFF|SDF)} $master_name]} {
      dict lappend loads registers $iterm
    } else {
      error "clock_trees: [$instance getName] ($master_name) is a load of clock net [$net getName]"
    }
  }
  return $loads
}

# root gates together at the die centre
# The three gates share one trunk from the clk_core pin, so their clocks leave the centre together.
# ICGx1 drives a tree root with 88 ps of slew at SS: all three take the same stronger gate.
proc clock_trees_place_roots {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set root_master [[ord::get_db] findMaster $::clock_trees::root_cell]
  if {$root_master eq "NULL"} {
    error "clock_trees: no master $::clock_trees::root_cell"
  }
  set step [expr {2 * [$block getDbUnitsPerMicron]}]
  set offset 0
  dict for {clock_name root_instance} $::clock_trees::root_gates {
    set instance [$block findInst $root_instance]
    $instance swapMaster $root_master
    $instance setLocation [expr {$centre_x + $offset}] $centre_y
    incr offset $step
  }
}

# the trunk from the clock select to the root gates
# The select drives one strong buffer beside it, and a second one halfway to the centre drives the
# three gates and the source registers. The select then sees one pin, not 125 um of wire and seven
# loads, and the gates see a sharp edge.
proc clock_trees_build_trunk {} {
  set block [ord::get_db_block]
  set select [$block findInst u_clk/u_mux/u_select]
  if {$select eq "NULL"} {
    error "clock_trees: no clock select u_clk/u_mux/u_select"
  }
  set source_net [[$select findITerm Y] getNet]
  set loads {}
  foreach iterm [$source_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  $select swapMaster [[ord::get_db] findMaster $::clock_trees::select_cell]
  lassign [clock_trees_centre $select] select_x select_y
  lassign [clock_trees_centre [$block findInst [dict get $::clock_trees::root_gates clk_div2]]] centre_x centre_y
  set near [clock_trees_new_buffer $::clock_trees::trunk_cell clock_trunk_0 $select_x $select_y]
  set half [clock_trees_new_buffer $::clock_trees::trunk_cell clock_trunk_1 \
    [expr {($select_x + $centre_x) / 2}] [expr {($select_y + $centre_y) / 2}]]
  set trunk_net [odb::dbNet_create $block clock_trunk_0_net]
  set gate_net [odb::dbNet_create $block clock_trunk_1_net]
  $trunk_net setSigType CLOCK
  $gate_net setSigType CLOCK
  [$near findITerm A] connect $source_net
  [$near findITerm Y] connect $trunk_net
  [$half findITerm A] connect $trunk_net
  [$half findITerm Y] connect $gate_net
  foreach load $loads {
    $load disconnect
    $load connect $gate_net
  }
  puts "clock_trees: [llength $loads] loads of [$source_net getName] moved behind clock_trunk_0 and clock_trunk_1"
}

# span of a list of iterms' instances (half perimeter, um)
proc clock_trees_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [clock_trees_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

# an instance moved to the centroid of its loads
proc clock_trees_move_to_loads {instance loads} {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [clock_trees_centre [$load getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set master [$instance getMaster]
  set x [expr {$sum_x / [llength $loads] - [$master getWidth] / 2}]
  set y [expr {$sum_y / [llength $loads] - [$master getHeight] / 2}]
  $instance setLocation $x $y
}

# one tree below a root gate
# Every register is the same number of stages below its root gate. A unit clock gate takes the
# place of the stage buffer at the level that its register group needs: one whose registers fit a
# leaf drives them itself, a larger one drives leaves or branches of its own, and it moves to the
# centre of what it drives. Each SRAM gets a leaf buffer of its own beside its clock pin.
proc clock_trees_build_tree {clock_name root_instance} {
  set block [ord::get_db_block]
  set root_net [[[$block findInst $root_instance] findITerm GCLK] getNet]
  set loads [clock_trees_loads $root_net]
  set stage_names {}
  set stage_cells {}
  set stage_sizes {}
  set stage_spans {}
  foreach {name cell size span} $::clock_trees::levels {
    lappend stage_names $name
    lappend stage_cells $cell
    lappend stage_sizes $size
    lappend stage_spans $span
  }
  set depth [llength $stage_names]
  set gate_master [[ord::get_db] findMaster $::clock_trees::unit_gate_cell]

  # loads waiting for each stage, from the leaves up
  for {set level 0} {$level < $depth} {incr level} {
    set pending($level) {}
  }
  set pending(0) [dict get $loads registers]
  set root_gate_loads {}
  set large_gates 0

  # subtrees below the unit clock gates
  set gated_registers 0
  set gate_index 0
  foreach gate_clock [dict get $loads gates] {
    set gate [$gate_clock getInst]
    $gate swapMaster $gate_master
    set gated_net [[$gate findITerm GCLK] getNet]
    set gated_loads [clock_trees_loads $gated_net]
    if {[llength [dict get $gated_loads gates]] > 0 || [llength [dict get $gated_loads macros]] > 0} {
      error "clock_trees: unit clock gate [$gate getName] drives a gate or a macro"
    }
    set below [dict get $gated_loads registers]
    incr gated_registers [llength $below]
    set level 0
    # Only the leaves are bounded in span below a gate: the gate itself moves to their centre.
    while {$level < $depth - 1 && ([llength $below] > [lindex $stage_sizes $level] \
           || ($level == 0 && [clock_trees_span $below] > [lindex $stage_spans $level]))} {
      set below [clock_trees_add_stage $gated_net $below [lindex $stage_cells $level] \
        [lindex $stage_sizes $level] [lindex $stage_spans $level] \
        clock_${clock_name}_gate${gate_index}_[lindex $stage_names $level]]
      incr level
      if {$level >= $depth} {
        error "clock_trees: unit clock gate [$gate getName] needs more stages than the tree has"
      }
    }
    # A gate that drives branches gets a strong driver, since no ICG drives a region's wire
    # well. Gate and driver stand beside the root gate and take the place of a root buffer and a
    # tap.
    if {$level >= 2} {
      set centre [clock_trees_centre [$block findInst $root_instance]]
      set below [clock_trees_add_stage $gated_net $below $::clock_trees::trunk_cell [llength $below] 0 \
        clock_${clock_name}_gate${gate_index}_driver $centre]
      set level [expr {$depth - 1}]
      incr large_gates
    }
    clock_trees_move_to_loads $gate $below
    if {$level + 1 < $depth} {
      lappend pending([expr {$level + 1}]) $gate_clock
    } else {
      lappend root_gate_loads $gate_clock
    }
    incr gate_index
  }

  # a leaf of its own for each SRAM
  set macro_index 0
  foreach macro_clock [dict get $loads macros] {
    lappend pending(1) {*}[clock_trees_add_stage $root_net [list $macro_clock] [lindex $stage_cells 0] 1 0 \
      clock_${clock_name}_macro${macro_index}_leaf]
    incr macro_index
  }

  # the stages, from the leaves up to the root gate
  set counts {}
  for {set level 0} {$level < $depth} {incr level} {
    set size [lindex $stage_sizes $level]
    # root buffers stand beside the root gate and drive the long wires to the taps
    set at {}
    if {$level == $depth - 1} {
      set at [clock_trees_centre [$block findInst $root_instance]]
    }
    set inputs [clock_trees_add_stage $root_net $pending($level) [lindex $stage_cells $level] \
      $size [lindex $stage_spans $level] clock_${clock_name}_[lindex $stage_names $level] $at]
    lappend counts "[llength $inputs] [lindex $stage_names $level]"
    if {$level + 1 < $depth} {
      lappend pending([expr {$level + 1}]) {*}$inputs
    }
  }

  puts [format "clock_trees: %s %d registers (%d behind %d unit gates, %d of them with a driver), %d SRAMs; stage buffers: %s" \
    $clock_name [expr {[llength [dict get $loads registers]] + $gated_registers}] $gated_registers \
    [llength [dict get $loads gates]] $large_gates [llength [dict get $loads macros]] [join $counts {, }]]
}

# everything the stock builder did
proc clock_trees_before {} {
  clock_trees_place_roots
  clock_trees_build_trunk

  # clock wires on M5
  # The platform's clock wire model is 51 ohm/um; M5 has 19.
  set_wire_rc -clock -layer M5
}

proc clock_trees_build {} {
  dict for {clock_name root_instance} $::clock_trees::root_gates {
    clock_trees_build_tree $clock_name $root_instance
  }
  detailed_placement
  set_propagated_clock [all_clocks]
}

# mean late arrival of a tree's sinks (ps)
# The walk starts at the root gate's output and passes tree buffers and unit gates.
proc clock_trees_mean_arrival {clock_name} {
  set root_instance [dict get $::clock_trees::root_gates $clock_name]
  set pending [list [get_pins $root_instance/GCLK]]
  set total 0.0
  set count 0
  while {[llength $pending] > 0} {
    set driver [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[string match BUF* $master]} {
        lappend pending [get_pins [get_full_name $cell]/Y]
      } elseif {[string match ICG* $master]} {
        lappend pending [get_pins [get_full_name $cell]/GCLK]
      } else {
        set total [expr {$total + [get_property $load arrival_max_rise]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "clock_trees: $clock_name has no sinks"
  }
  return [expr {$total / $count}]
}

# latest arrival at a clock's sinks, ps (the walk of clock_trees_mean_arrival)
proc clock_trees_latest_arrival {clock_name} {
  set root_instance [dict get $::clock_trees::root_gates $clock_name]
  set pending [list [get_pins $root_instance/GCLK]]
  set latest ""
  while {[llength $pending] > 0} {
    set driver [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[string match BUF* $master]} {
        lappend pending [get_pins [get_full_name $cell]/Y]
      } elseif {[string match ICG* $master]} {
        lappend pending [get_pins [get_full_name $cell]/GCLK]
      } else {
        set arrival [get_property $load arrival_max_rise]
        if {$latest eq "" || $arrival > $latest} {
          set latest $arrival
        }
      }
    }
  }
  if {$latest eq ""} {
    error "clock_trees: $clock_name has no sinks"
  }
  return $latest
}

# registers clocked from the source net, ahead of the root gates
# The walk starts at the clk_core port and passes buffers and the test clock mux; it stops at
# registers and clock gates.
proc clock_trees_source_registers {} {
  set block [ord::get_db_block]
  set port [$block findBTerm clk_core]
  if {$port eq "NULL"} {
    error "clock_trees: no clk_core port"
  }
  set registers {}
  set pending [list [$port getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master]} {
        lappend registers $iterm
      } elseif {![string match ICG* $master] && ![[$load getMaster] isBlock]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $registers
}

# mean late arrival at a list of clock pins (odb iterms, ps)
proc clock_trees_pin_mean {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# one more buffer between the source registers and the net that clocks them
proc clock_trees_add_source_buffer {iterms} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_trees::source_buffer]
  set index [llength $::clock_trees::source_chain]
  set driving_net [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block $master clock_source_delay_$index]
  set delayed_net [odb::dbNet_create $block clock_source_delay_net_$index]
  $delayed_net setSigType CLOCK
  [$buffer findITerm A] connect $driving_net
  [$buffer findITerm Y] connect $delayed_net
  set x 0
  set y 0
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $delayed_net
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  lappend ::clock_trees::source_chain [$buffer getName]
}

# source registers clocked at the core tree's mean arrival
# They take rst_n from a port, whose budget counts from the mean arrival of clk_core, and sign-off
# holds registers on port paths to within 5% of the period of that mean. Left on the source net
# they are clocked far ahead of the trees. A chain of equal buffers delays them; its length is set
# from the delay that the first buffers measure, so that only a few timing updates are needed.
proc clock_trees_delay_source_registers {} {
  set registers [clock_trees_source_registers]
  if {[llength $registers] == 0 || [llength $registers] > 8} {
    error "clock_trees: [llength $registers] source registers, expected 1 to 8"
  }
  estimate_parasitics -placement
  set target [expr {[clock_trees_mean_arrival clk_core] - $::clock_trees::source_target_offset}]
  set start [clock_trees_pin_mean $registers]
  puts [format "clock_trees: %d source registers at %.1f ps, target %.1f ps" \
    [llength $registers] $start $target]
  set first_count 4
  for {set i 0} {$i < $first_count} {incr i} {
    clock_trees_add_source_buffer $registers
  }
  estimate_parasitics -placement
  set now [clock_trees_pin_mean $registers]
  set per_buffer [expr {($now - $start) / $first_count}]
  if {$per_buffer <= 1.0} {
    error "clock_trees: a source delay buffer adds [format %.1f $per_buffer] ps"
  }
  # The first buffer also takes the registers' load off the source net, so later buffers add
  # less: the chain is measured again after each addition and stops within half a buffer.
  while {$target - $now > $per_buffer / 2} {
    set more [expr {max(1, int(floor(($target - $now) / $per_buffer)))}]
    for {set i 0} {$i < $more} {incr i} {
      clock_trees_add_source_buffer $registers
    }
    set before $now
    estimate_parasitics -placement
    set now [clock_trees_pin_mean $registers]
    set per_buffer [expr {($now - $before) / $more}]
    if {$per_buffer <= 1.0 || [llength $::clock_trees::source_chain] > 40} {
      error "clock_trees: the source delay chain stopped at [format %.1f $now] ps"
    }
  }
  puts [format "clock_trees: %d source delay buffers of %.1f ps, source registers at %.1f ps" \
    [llength $::clock_trees::source_chain] $per_buffer $now]
}

# leaf drivers of a tree with the mean late arrival at their sinks (ps)
# A leaf driver is a tree buffer or a unit gate that drives register or SRAM clock pins. Returns
# {instance_name mean} pairs.
proc clock_trees_leaf_arrivals {clock_name} {
  set root_instance [dict get $::clock_trees::root_gates $clock_name]
  set pending [list [get_pins $root_instance/GCLK]]
  set leaves {}
  while {[llength $pending] > 0} {
    set driver [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set total 0.0
    set count 0
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[string match BUF* $master]} {
        lappend pending [get_pins [get_full_name $cell]/Y]
      } elseif {[string match ICG* $master]} {
        lappend pending [get_pins [get_full_name $cell]/GCLK]
      } else {
        set total [expr {$total + [get_property $load arrival_max_rise]}]
        incr count
      }
    }
    if {$count > 0} {
      lappend leaves [list [get_full_name [get_cells -of_objects $driver]] [expr {$total / $count}]]
    }
  }
  return $leaves
}

# a delay buffer in front of a leaf driver's clock input
proc clock_trees_delay_leaf {instance_name index} {
  set block [ord::get_db_block]
  set leaf [$block findInst $instance_name]
  if {$leaf eq "NULL"} {
    error "clock_trees: no leaf driver $instance_name"
  }
  set input [$leaf findITerm A]
  if {$input eq "NULL"} {
    set input [$leaf findITerm CLK]
  }
  set driving_net [$input getNet]
  lassign [clock_trees_centre $leaf] x y
  set name clock_balance_$index
  set buffer [clock_trees_new_buffer $::clock_trees::balance_cell $name $x $y]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driving_net
  [$buffer findITerm Y] connect $net
  $input disconnect
  $input connect $net
}

# early leaves delayed toward the latest of their tree
# Sparse groups, light leaves and short branches arrive early. Each leaf whose sinks arrive more
# than balance_window ps before the tree's latest leaf gets delay buffers in front of it, as many
# as the gap needs at the delay that the first round measures.
proc clock_trees_balance {} {
  set index 0
  for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    set inserted 0
    dict for {clock_name root_instance} $::clock_trees::root_gates {
      set leaves [clock_trees_leaf_arrivals $clock_name]
      set latest 0.0
      foreach leaf $leaves {
        set latest [expr {max($latest, [lindex $leaf 1])}]
      }
      set floor [expr {$latest - $::clock_trees::balance_window}]
      set delayed 0
      foreach leaf $leaves {
        lassign $leaf instance_name arrival
        if {$arrival >= $floor} {
          continue
        }
        set count [expr {max(1, int(round(($floor - $arrival) / $::clock_trees::balance_step)))}]
        for {set i 0} {$i < $count} {incr i} {
          clock_trees_delay_leaf $instance_name $index
          incr index
        }
        incr delayed
        incr inserted $count
      }
      puts [format "clock_trees: balance round %d, %s latest leaf %.1f ps, %d leaves delayed" \
        $round $clock_name $latest $delayed]
    }
    if {$inserted == 0} {
      break
    }
    detailed_placement
  }
  puts "clock_trees: $index balance buffers"
}

# clk_core's tree delayed to the divided trees' mean arrival
# The divided trees carry more sinks and their balance buffers, so their sinks arrive later on
# average: at SS on release 1.0's extraction 43.7 ps (clk_div2) and 31.2 ps (clk_div4) after
# clk_core's. Each core-to-divided crossing then needs hold delay for that offset (1,326 of its
# 3,646 hold buffers), and the port paths of the divided scan chains too. Buffers between
# clk_core's root gate and its root buffers move the whole core tree later; the port budgets
# and the source registers follow its mean. The divided-to-core crossings lose the same
# offset of hold slack, which they had spare (launch 5 to 51 ps after capture in release 1.0).
proc clock_trees_root_loads {root_instance} {
  set block [ord::get_db_block]
  set root_net [[[$block findInst $root_instance] findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [list $root_net $loads]
}

# a stage buffer out of the tree: its loads go back to its input net
proc clock_trees_remove_buffer {buffer} {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  set name [$buffer getName]
  set ::clock_trees::stage_buffers [lsearch -all -inline -not -exact $::clock_trees::stage_buffers $name]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

proc clock_trees_align_core {} {
  set block [ord::get_db_block]
  set root_instance [dict get $::clock_trees::root_gates clk_core]
  set centre [clock_trees_centre [$block findInst $root_instance]]
  estimate_parasitics -placement
  set core [clock_trees_mean_arrival clk_core]
  set divided [expr {min([clock_trees_mean_arrival clk_div2], [clock_trees_mean_arrival clk_div4])}]
  set target [expr {$divided - $::clock_trees::align_margin}]
  puts [format "clock_trees: clk_core mean %.1f ps, earlier divided mean %.1f ps, target %.1f ps" \
    $core $divided $target]
  set per_buffer 0.0
  while {[llength $::clock_trees::align_chain] < $::clock_trees::align_limit} {
    # the next buffer is added only where it brings the mean nearer the target
    if {$per_buffer > 0.0 && $target - $core < $per_buffer / 2} {
      break
    }
    if {$per_buffer == 0.0 && $target - $core <= 0.0} {
      break
    }
    lassign [clock_trees_root_loads $root_instance] root_net loads
    set index [llength $::clock_trees::align_chain]
    set inputs [clock_trees_add_stage $root_net $loads $::clock_trees::align_cell [llength $loads] 0 \
      clock_clk_core_align$index $centre]
    set buffer [[lindex $inputs 0] getInst]
    estimate_parasitics -placement
    set now [clock_trees_mean_arrival clk_core]
    set latest [clock_trees_latest_arrival clk_core]
    puts [format "clock_trees: alignment buffer %d: clk_core mean %.1f ps, latest %.1f ps" \
      $index $now $latest]
    if {$latest > $::clock_trees::align_insertion_limit} {
      clock_trees_remove_buffer $buffer
      estimate_parasitics -placement
      set core [clock_trees_mean_arrival clk_core]
      puts [format "clock_trees: alignment buffer %d taken back: latest sink over %.0f ps" \
        $index $::clock_trees::align_insertion_limit]
      break
    }
    lappend ::clock_trees::align_chain [$buffer getName]
    set per_buffer [expr {$now - $core}]
    set core $now
    if {$per_buffer <= 1.0} {
      error "clock_trees: an alignment buffer adds [format %.1f $per_buffer] ps"
    }
  }
  puts [format "clock_trees: %d alignment buffers, clk_core mean %.1f ps" \
    [llength $::clock_trees::align_chain] $core]
}

proc clock_trees_after {} {
  clock_trees_balance
  clock_trees_align_core
  clock_trees_delay_source_registers
  detailed_placement
  global_connect
}

# the flow's own builder call
# ORFS calls clock_tree_synthesis after the PRE_CTS hook. The trees exist by then, and the call
# would buffer them again, so it is replaced by a note.
proc clock_trees_skip_stock_builder {} {
  if {[info commands ::clock_trees_stock_builder] ne ""} {
    return
  }
  rename ::clock_tree_synthesis ::clock_trees_stock_builder
  proc ::clock_tree_synthesis {args} {
    puts "clock_trees: the trees were built in the PRE_CTS hook; the stock call ($args) is skipped"
  }
}
