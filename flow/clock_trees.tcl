# Clock tree construction

# ORFS sources hooks inside a procedure, so the settings that the steps share live in ::clock_trees.
namespace eval clock_trees {
  variable root_gates [dict create \
    clk_core u_clk/u_gate_core/u_icg \
    clk_div2 u_clk/u_gate_div2/u_icg \
    clk_div4 u_clk/u_gate_div4/u_icg]
  # the three root gates, side by side at the die centre
  variable root_cell ICGx4_ASAP7_75t_L
  variable tree_buffer BUFx12_ASAP7_75t_L
  variable delay_buffer BUFx12_ASAP7_75t_L
  variable sram_clock_pins {}
  variable sram_clock_net ""
  variable build_arguments {}
  # the source registers' delay chain
  variable source_buffer BUFx4_ASAP7_75t_L
  variable source_chain {}
}

# nets below a root gate that need a tree: the root net and each clock gate's output
proc clock_trees_gated_nets {root_instance} {
  set block [ord::get_db_block]
  set root [$block findInst $root_instance]
  set root_net [[$root findITerm GCLK] getNet]
  set nets [list $root_net]
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {![string match ICG* [[$load getMaster] getName]]} {
        continue
      }
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set gated_net [[$load findITerm GCLK] getNet]
      if {$gated_net ne "NULL"} {
        lappend nets $gated_net
        lappend pending $gated_net
      }
    }
  }
  return $nets
}

# root gates together at the die centre
# The placer spreads the three gates toward their loads (59 to 161 um apart in x), so the source
# net reaches them at different times. Together, they share one trunk from the clk_core pin, and each
# tree starts from the centre. ICGx1 drives a tree root with 88 ps of slew at SS: all three take the
# same stronger gate. The source registers stay where the placer put them: moved to the centre, the
# rst_n port path into them missed setup by 130 ps.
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
  detailed_placement
}

# SRAM clock pins off the tree before it is built
# The builder puts macros on a tree of their own, clocked apart from the registers.
proc clock_trees_before {} {
  clock_trees_place_roots
  set block [ord::get_db_block]
  set ::clock_trees::sram_clock_pins {}
  foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} {
      continue
    }
    set clock_iterm [$instance findITerm clk]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    set ::clock_trees::sram_clock_net [[$clock_iterm getNet] getName]
    lappend ::clock_trees::sram_clock_pins [$instance getName]
    $clock_iterm disconnect
  }
  puts "clock_trees: [llength $::clock_trees::sram_clock_pins] SRAM clock pins disconnected from $::clock_trees::sram_clock_net"

  # clock wires on M5
  # The platform's clock wire model is 51 ohm/um; M5 has 19.
  set_wire_rc -clock -layer M5
}

# the trees
proc clock_trees_build {} {
  set tree_nets {}
  dict for {clock_name root_instance} $::clock_trees::root_gates {
    foreach net [clock_trees_gated_nets $root_instance] {
      lappend tree_nets [$net getName]
    }
  }
  puts "clock_trees: [llength $tree_nets] nets below the root gates"
  clock_trees_stock_builder \
    -clk_nets $tree_nets \
    -buf_list $::clock_trees::tree_buffer \
    -root_buf $::clock_trees::tree_buffer \
    -sink_clustering_enable \
    -repair_clock_nets \
    {*}$::clock_trees::build_arguments
}

# mean late arrival of a tree's register sinks (ps)
proc clock_trees_mean_arrival {clock_name} {
  set total 0.0
  set count 0
  foreach pin [sta::all_registers -clock [get_clocks $clock_name] -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set time [get_property $pin arrival_max_rise]
    if {$time eq ""} {
      continue
    }
    set total [expr {$total + $time}]
    incr count
  }
  if {$count == 0} {
    error "clock_trees: $clock_name has no register sinks"
  }
  return [expr {$total / $count}]
}

# leaf nets of a tree: nets that drive register clock pins, ahead of any clock gate
proc clock_trees_leaf_nets {root_instance} {
  set block [ord::get_db_block]
  set pending [list [[[$block findInst $root_instance] findITerm GCLK] getNet]]
  set leaves {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$load findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^(DFF|SDF)} $master]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

# SRAMs onto the nearest div2 leaf
proc clock_trees_hang_srams {} {
  set block [ord::get_db_block]
  set leaves [clock_trees_leaf_nets [dict get $::clock_trees::root_gates clk_div2]]
  if {[llength $leaves] == 0} {
    error "clock_trees: no clk_div2 leaf nets"
  }
  foreach sram_name $::clock_trees::sram_clock_pins {
    set sram [$block findInst $sram_name]
    set clock_iterm [$sram findITerm clk]
    lassign [$clock_iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      set leaf_x 0
      set leaf_y 0
      foreach driver [$leaf getITerms] {
        if {[$driver isOutputSignal]} {
          lassign [[$driver getInst] getLocation] leaf_x leaf_y
        }
      }
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $clock_iterm connect $best
    set microns [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]
    puts "clock_trees: $sram_name clk on [$best getName], [format %.1f $microns] um from its driver"
  }
}

# delay buffers after the earlier root gates
# Each tree is balanced alone, so their insertion differs by the size of their trees. A chain of equal
# buffers behind a root gate brings its tree to the latest one.
proc clock_trees_match_roots {} {
  estimate_parasitics -placement
  set means [dict create]
  dict for {clock_name root_instance} $::clock_trees::root_gates {
    dict set means $clock_name [clock_trees_mean_arrival $clock_name]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set text {}
  dict for {clock_name mean} $means {
    lappend text "$clock_name [format %.1f $mean]"
  }
  puts "clock_trees: mean arrivals before matching [join $text {, }] ps"

  dict for {clock_name root_instance} $::clock_trees::root_gates {
    set now [dict get $means $clock_name]
    set inserted 0
    # stop within half a buffer (about 12 ps at SS) of the latest tree
    while {$latest - $now > 12} {
      set root_net [[[[ord::get_db_block] findInst $root_instance] findITerm GCLK] getNet]
      insert_buffer -net [$root_net getName] -buffer_cell $::clock_trees::delay_buffer \
        -buffer_name clock_match_${clock_name}_$inserted
      incr inserted
      estimate_parasitics -placement
      set before $now
      set now [clock_trees_mean_arrival $clock_name]
      if {$now <= $before} {
        error "clock_trees: a delay buffer behind $root_instance did not delay its tree"
      }
      if {$inserted > 20} {
        error "clock_trees: $clock_name needed more than 20 delay buffers"
      }
    }
    puts "clock_trees: $clock_name $inserted delay buffers, mean arrival [format %.1f $now] ps"
  }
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
# they are clocked about 380 ps early. A chain of equal buffers delays them; its length is set
# from the delay that the first buffers measure, so that only three timing updates are needed.
proc clock_trees_delay_source_registers {} {
  set registers [clock_trees_source_registers]
  if {[llength $registers] == 0 || [llength $registers] > 8} {
    error "clock_trees: [llength $registers] source registers, expected 1 to 8"
  }
  estimate_parasitics -placement
  set target [clock_trees_mean_arrival clk_core]
  set start [clock_trees_pin_mean $registers]
  puts [format "clock_trees: %d source registers at %.1f ps, clk_core mean %.1f ps" \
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

proc clock_trees_after {} {
  clock_trees_hang_srams
  clock_trees_match_roots
  clock_trees_delay_source_registers
  global_connect
}

# the flow's own builder call
# ORFS calls clock_tree_synthesis after the PRE_CTS hook. The trees exist by then, and a second
# call would buffer them again, so the call is replaced by a note.
proc clock_trees_skip_stock_builder {} {
  if {[info commands ::clock_trees_stock_builder] ne ""} {
    return
  }
  rename ::clock_tree_synthesis ::clock_trees_stock_builder
  proc ::clock_tree_synthesis {args} {
    puts "clock_trees: the trees were built in the PRE_CTS hook; the stock call ($args) is skipped"
  }
}
