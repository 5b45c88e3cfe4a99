# Scan chain stitching

# Each chain stays inside one clock tree, so no chain needs a lockup latch.
# SDFH has QN only, so the data inverts at every stage.

set scan_chain_count 8
set scan_gate_master_name AND2x2_ASAP7_75t_L

# root gate of each functional clock tree
set scan_tree_roots [dict create \
  u_clk/u_gate_core/u_icg clk_core \
  u_clk/u_gate_div2/u_icg clk_div2 \
  u_clk/u_gate_div4/u_icg clk_div4]
set scan_tree_names {clk_core clk_div2 clk_div4}

# the output pin that drives a net, or NULL
proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the tree that clocks a flop
# The result is {tree inversions}, with tree "" for a flop clocked ahead of
# the root gates. The walk passes buffers, inverters and inferred clock gates.
proc scan_clock_tree {clock_pin tree_roots} {
  set inversions 0
  set pin $clock_pin
  while {1} {
    set net [$pin getNet]
    if {$net == "NULL"} {
      return [list "" $inversions]
    }
    set driver [scan_net_driver $net]
    if {$driver == "NULL"} {
      return [list "" $inversions]
    }
    set driver_inst [$driver getInst]
    set driver_name [$driver_inst getName]
    if {[dict exists $tree_roots $driver_name]} {
      return [list [dict get $tree_roots $driver_name] $inversions]
    }
    set driver_master [[$driver_inst getMaster] getName]
    if {[regexp {^ICGx} $driver_master]} {
      set pin [$driver_inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB)} $driver_master]} {
      set pin [$driver_inst findITerm A]
    } elseif {[regexp {^(INV|CKINV)} $driver_master]} {
      set pin [$driver_inst findITerm A]
      incr inversions
    } else {
      return [list "" $inversions]
    }
  }
}

# centre of an instance in microns
proc scan_inst_centre {inst} {
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  return [list $x $y]
}

# split a list into parts whose sizes differ by at most one
proc scan_split_even {items part_count} {
  set parts {}
  set total [llength $items]
  set start 0
  for {set part 0} {$part < $part_count} {incr part} {
    set size [expr {$total / $part_count + ($part < $total % $part_count ? 1 : 0)}]
    lappend parts [lrange $items $start [expr {$start + $size - 1}]]
    set start [expr {$start + $size}]
  }
  return $parts
}

# order one chain's flops as a serpentine over horizontal bands
# Each entry is {inst x y}. The band height that keeps a serpentine shortest is
# about sqrt(3 * area / flops). The band count is even, so the chain starts and
# ends at the west edge, where the scan ports are.
proc scan_serpentine {entries} {
  set count [llength $entries]
  set by_y [lsort -real -index 2 $entries]
  set by_x [lsort -real -index 1 $entries]
  set width [expr {[lindex $by_x end 1] - [lindex $by_x 0 1]}]
  set height [expr {[lindex $by_y end 2] - [lindex $by_y 0 2]}]
  set band_height [expr {sqrt(3.0 * max($width, 1.0) * max($height, 1.0) / $count)}]
  set band_count [expr {2 * max(1, round($height / $band_height / 2.0))}]
  set band_count [expr {min($band_count, max(1, $count))}]

  set ordered {}
  set band_index 0
  foreach band [scan_split_even $by_y $band_count] {
    if {$band_index % 2 == 0} {
      lappend ordered {*}[lsort -real -increasing -index 1 $band]
    } else {
      lappend ordered {*}[lsort -real -decreasing -index 1 $band]
    }
    incr band_index
  }
  return $ordered
}

# Manhattan length from one point to the next along a path
proc scan_path_length {points} {
  set length 0.0
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

set block [ord::get_db_block]
set db [ord::get_db]

# sort the scan flops by clock tree
set tree_flops [dict create]
foreach tree $scan_tree_names {
  dict set tree_flops $tree {}
}
set flops_outside_trees {}
set inverted_clock_flops {}
set tree_of_clock_net [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }

  # one walk per clock net
  # Walking from each flop reads every load of an unbuffered root net once
  # a flop, which took minutes.
  set clock_pin [$inst findITerm CLK]
  set clock_net [$clock_pin getNet]
  set clock_key [expr {$clock_net == "NULL" ? "" : [$clock_net getId]}]
  if {![dict exists $tree_of_clock_net $clock_key]} {
    dict set tree_of_clock_net $clock_key [scan_clock_tree $clock_pin $scan_tree_roots]
  }
  lassign [dict get $tree_of_clock_net $clock_key] tree inversions
  if {$tree == ""} {
    lappend flops_outside_trees [$inst getName]
    continue
  }
  if {$inversions % 2 == 1} {
    lappend inverted_clock_flops [$inst getName]
  }
  lassign [scan_inst_centre $inst] x y
  dict lappend tree_flops $tree [list $inst $x $y]
}

# stop on flops clocked by an inverted root
# A falling-edge flop in a rising-edge chain would shift half a cycle early.
if {[llength $inverted_clock_flops] > 0} {
  error "scan_stitch: flops on an inverted root clock: [join [lrange $inverted_clock_flops 0 9] {, }]"
}

# give each tree its chains
# Every tree starts with one chain; each further chain goes to the tree whose
# chains are longest, which splits the chains in proportion to the flop counts.
set tree_chain_counts [dict create]
foreach tree $scan_tree_names {
  if {[llength [dict get $tree_flops $tree]] == 0} {
    error "scan_stitch: no scan flop on the $tree tree"
  }
  dict set tree_chain_counts $tree 1
}
for {set given [llength $scan_tree_names]} {$given < $scan_chain_count} {incr given} {
  set longest_tree ""
  set longest_length 0.0
  foreach tree $scan_tree_names {
    set length [expr {double([llength [dict get $tree_flops $tree]]) / [dict get $tree_chain_counts $tree]}]
    if {$length > $longest_length} {
      set longest_tree $tree
      set longest_length $length
    }
  }
  dict incr tree_chain_counts $longest_tree
}

# cut each tree into slabs of equal count, one chain each
set chains {}
foreach tree $scan_tree_names {
  set by_y [lsort -real -index 2 [dict get $tree_flops $tree]]
  foreach slab [scan_split_even $by_y [dict get $tree_chain_counts $tree]] {
    lappend chains [list $tree [scan_serpentine $slab]]
  }
}

# find the scan enable and the gate master
set scan_gate_master [$db findMaster $scan_gate_master_name]
if {$scan_gate_master == "NULL"} {
  error "scan_stitch: no master $scan_gate_master_name"
}

# stitch each chain
set chain_records {}
set chain_index 0
foreach chain $chains {
  lassign $chain tree entries
  set scan_in_port [$block findBTerm "scan_in\[$chain_index\]"]
  set scan_out_port [$block findBTerm "scan_out\[$chain_index\]"]
  if {$scan_in_port == "NULL" || $scan_out_port == "NULL"} {
    error "scan_stitch: no port scan_in or scan_out \[$chain_index\]"
  }

  # scan_in to the first SI, each QN to the next SI
  set shift_net [$scan_in_port getNet]
  set link_index 0
  foreach entry $entries {
    set flop [lindex $entry 0]
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $shift_net

    set flop_output [$flop findITerm QN]
    set shift_net [$flop_output getNet]
    if {$shift_net == "NULL"} {
      set shift_net [odb::dbNet_create $block "scan_chain${chain_index}_link${link_index}"]
      $flop_output connect $shift_net
    }
    incr link_index
  }

  # drop the tie that held scan_out low
  set scan_out_net [$scan_out_port getNet]
  foreach iterm [$scan_out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set tie_cell [$iterm getInst]
    if {![regexp {^TIELO} [[$tie_cell getMaster] getName]]} {
      error "scan_stitch: scan_out\[$chain_index\] is driven by [$tie_cell getName], not a tie cell"
    }
    $iterm disconnect
    set tie_loads 0
    foreach other [$tie_cell getITerms] {
      if {[$other isOutputSignal] && [$other getNet] != "NULL"} {
        incr tie_loads
      }
    }
    if {$tie_loads == 0} {
      odb::dbInst_destroy $tie_cell
    }
  }

  # the last QN to scan_out, gated by scan_en
  # The gate holds scan_out at 0 in functional mode, as the port list requires.
  set last_flop [lindex $entries end 0]
  set scan_enable_net [[$last_flop findITerm SE] getNet]
  set out_gate [odb::dbInst_create $block $scan_gate_master "scan_chain${chain_index}_out_gate"]
  [$out_gate findITerm A] connect $shift_net
  [$out_gate findITerm B] connect $scan_enable_net
  [$out_gate findITerm Y] connect $scan_out_net

  # place the gate beside its port
  # Legalization moves it onto a row; the port sits on the die edge.
  set port_box [$scan_out_port getBBox]
  set core_box [$block getCoreArea]
  set gate_x [expr {max([$port_box xMin], [$core_box xMin])}]
  set gate_y [expr {max([$port_box yMin], [$core_box yMin])}]
  $out_gate setLocation $gate_x $gate_y
  $out_gate setPlacementStatus PLACED

  # record the chain
  set points {}
  lappend points [list [ord::dbu_to_microns [$port_box xMin]] [ord::dbu_to_microns [[$scan_in_port getBBox] yMin]]]
  foreach entry $entries {
    lappend points [lrange $entry 1 2]
  }
  lappend points [list [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]]
  set wire_um [format %.1f [scan_path_length $points]]
  set length [llength $entries]
  lappend chain_records [list $chain_index $tree $length [[lindex $entries 0 0] getName] [$last_flop getName] $wire_um]
  puts "scan_stitch: chain $chain_index on $tree: $length flops, $wire_um um of SI wire (Manhattan, cell centres)"
  incr chain_index
}

# report the trees
set stitched 0
foreach tree $scan_tree_names {
  set count [llength [dict get $tree_flops $tree]]
  set stitched [expr {$stitched + $count}]
  puts "scan_stitch: $tree tree: $count flops in [dict get $tree_chain_counts $tree] chains"
}
puts "scan_stitch: [llength $flops_outside_trees] flops ahead of the root gates left out: [join $flops_outside_trees {, }]"

# write the chain plan for the flush test
proc scan_json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set plan_path [file join $::env(RESULTS_DIR) scan_chains.json]
set plan [open $plan_path w]
puts $plan "{"
puts $plan "  \"chains\": \["
set record_index 0
foreach record $chain_records {
  lassign $record index tree length first last wire_um
  set separator [expr {$record_index < [llength $chain_records] - 1 ? "," : ""}]
  puts $plan "    {\"index\": $index, \"tree\": \"$tree\", \"length\": $length, \"first\": [scan_json_string $first], \"last\": [scan_json_string $last], \"si_wire_um\": $wire_um}$separator"
  incr record_index
}
puts $plan "  \],"
puts $plan "  \"trees\": {"
set tree_index 0
foreach tree $scan_tree_names {
  set separator [expr {$tree_index < [llength $scan_tree_names] - 1 ? "," : ""}]
  puts $plan "    \"$tree\": {\"flops\": [llength [dict get $tree_flops $tree]], \"chains\": [dict get $tree_chain_counts $tree]}$separator"
  incr tree_index
}
puts $plan "  },"
set outside_strings {}
foreach name $flops_outside_trees {
  lappend outside_strings [scan_json_string $name]
}
puts $plan "  \"outside_trees\": \[[join $outside_strings {, }]\]"
puts $plan "}"
close $plan
puts "scan_stitch: $stitched flops in $scan_chain_count chains, plan in $plan_path"
