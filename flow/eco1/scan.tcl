# ECO 1 step 4, scan: each new flop into a chain of its clock domain

# The new flops on one leaf net go into a chain as one run, right after a
# chained flop on that leaf (and before its successor, which is on that leaf
# too where such a pair exists), so that the chain keeps one clock tree and
# needs no lockup latch, as flow/scan_stitch.tcl builds them, and every SI hop
# that changes launches and captures on one leaf. The run's first SI takes the
# net that fed the successor (after any hold buffers on that hop), each QN
# the next SI, and the last QN the successor's SI (or the chain's scan_out
# gate). The run goes from the predecessor to the nearest new flop, and so on. SDFH
# has only QN, so each new stage adds one inversion, as every stage does; the
# flush bench counts the inversions from the chain's length. The chains are
# then walked from their first flops to their scan_out gates, and the plan
# (scan_chains.json) is written with the new lengths, last flops and flop
# counts: make's scan flush on the ECO netlist reads it.
#
# Inputs: ECO1_IN, ECO1_OUT, ECO1_PLAN_TCL, ECO1_RECORD, ECO1_SCAN_PLAN_IN,
# ECO1_SCAN_PLAN_OUT.

source [file join [file dirname [info script]] common.tcl]

set input_odb [eco_require_env ECO1_IN]
set output_odb [eco_require_env ECO1_OUT]
set plan_file [eco_require_env ECO1_PLAN_TCL]
set record_file [eco_require_env ECO1_RECORD]
set scan_plan_in [eco_require_env ECO1_SCAN_PLAN_IN]
set scan_plan_out [eco_require_env ECO1_SCAN_PLAN_OUT]

read_db $input_odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source $plan_file

# root gates of the functional trees, as flow/scan_stitch.tcl names them
set tree_roots [dict create \
  clk_core u_clk/u_gate_core/u_icg \
  clk_div2 u_clk/u_gate_div2/u_icg \
  clk_div4 u_clk/u_gate_div4/u_icg]

# scan flops below a root gate, through buffers, inverters and clock gates
proc tree_flops {root_name} {
  set root [eco_find_inst $root_name]
  set flops {}
  set pending [list [[$root findITerm GCLK] getNet]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $load
      } elseif {[regexp {^(BUF|CKINV|HB|INV|ICG)} $master]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

# the next stage of a chain: the SI pin (or scan_out gate pin) that a flop's QN
# reaches through buffers only
proc chain_successor {flop} {
  set found {}
  set pending [list [[$flop findITerm QN] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDFH} $master] && $pin eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^scan_chain[0-9]+_out_gate$} [$load getName]]} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[$load findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan: [$flop getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# the chains as scan_chains.json describes them: index -> first flop's name (odb form)
set handle [open $scan_plan_in r]
set plan_text [read $handle]
close $handle
set chain_first [dict create]
foreach line [split $plan_text "\n"] {
  if {[regexp {"index": ([0-9]+), "tree": "([^"]+)", "length": ([0-9]+), "first": "((?:[^"\\]|\\.)*)"} $line -> index tree length first]} {
    dict set chain_first $index [list [string map {\\\\ \\} $first] $tree $length]
  }
}
if {[dict size $chain_first] != 8} {
  error "scan: $scan_plan_in lists [dict size $chain_first] chains, not 8"
}

# walk a chain: its flops in order, up to the scan_out gate
proc walk_chain {first_name} {
  set flop [[ord::get_db_block] findInst $first_name]
  if {$flop eq "NULL"} {
    error "scan: no first flop $first_name"
  }
  set flops [list $flop]
  while {1} {
    set next [chain_successor $flop]
    set next_inst [$next getInst]
    if {[regexp {^scan_chain([0-9]+)_out_gate$} [$next_inst getName] -> index]} {
      return [list $index $flops]
    }
    set flop $next_inst
    lappend flops $flop
    if {[llength $flops] > 100000} {
      error "scan: the chain from $first_name does not end"
    }
  }
}

# chain of each flop, before the insertion
set chain_of [dict create]
dict for {index entry} $chain_first {
  lassign [walk_chain [lindex $entry 0]] end_index flops
  if {$end_index != $index} {
    error "scan: the chain from [lindex $entry 0] ends at scan_out\[$end_index\], not \[$index\]"
  }
  if {[llength $flops] != [lindex $entry 2]} {
    error "scan: chain $index has [llength $flops] flops, its plan [lindex $entry 2]"
  }
  foreach flop $flops {
    dict set chain_of [$flop getName] $index
  }
}

# the tree of each scan flop
set tree_of [dict create]
dict for {tree root} $tree_roots {
  foreach flop [tree_flops $root] {
    dict set tree_of [$flop getName] $tree
  }
}

# the new flops by the leaf net that clocks them
set groups [dict create]
foreach entry $eco_plan_flops {
  set name [lindex $entry 0]
  set flop [eco_find_inst $name]
  if {![dict exists $tree_of [$flop getName]]} {
    error "scan: $name is on no root tree (run the clock step first)"
  }
  dict lappend groups [[$flop findITerm CLK] getNet] $flop
}

# each group goes in as one run, right after a chained flop on the same leaf
# whose successor is on that leaf too where one exists, so that every SI hop
# that changes launches and captures on one leaf net
set record {}
dict for {leaf_net flops} $groups {
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [eco_centre $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best ""
  foreach iterm [$leaf_net getITerms] {
    set other [$iterm getInst]
    if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK" || ![dict exists $chain_of [$other getName]]} {
      continue
    }
    if {[lsearch -exact $flops $other] >= 0} {
      continue
    }
    set successor [chain_successor $other]
    set successor_clock [[$successor getInst] findITerm CLK]
    set same_leaf [expr {$successor_clock ne "NULL" && [$successor_clock getNet] eq $leaf_net}]
    lassign [eco_centre $other] ox oy
    set cost [expr {abs($ox - $centre_x) + abs($oy - $centre_y) + ($same_leaf ? 0 : 1000000000)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $other $successor $same_leaf]
    }
  }
  if {$best eq ""} {
    error "scan: no chained flop on [$leaf_net getName]"
  }
  lassign $best cost predecessor successor same_leaf
  # the run's order: each next flop the nearest of those left
  set order {}
  set left $flops
  set at $predecessor
  while {[llength $left] > 0} {
    lassign [eco_centre $at] ax ay
    set nearest ""
    foreach flop $left {
      lassign [eco_centre $flop] fx fy
      set distance [expr {abs($fx - $ax) + abs($fy - $ay)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $flop]
      }
    }
    set at [lindex $nearest 1]
    lappend order $at
    set left [lsearch -all -inline -not -exact $left $at]
  }
  # stitch: the predecessor's hop net into the first SI, each QN into the next SI,
  # the last QN into the successor's pin
  set hop_net [$successor getNet]
  set index [dict get $chain_of [$predecessor getName]]
  set previous_net $hop_net
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    set old_net [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $previous_net
    eco_touch_net $previous_net
    eco_touch_net $old_net
    set previous_net [[$flop findITerm QN] getNet]
    dict set chain_of [$flop getName] $index
  }
  $successor disconnect
  $successor connect $previous_net
  eco_touch_net $previous_net
  set names [lmap flop $order {eco_plain [$flop getName]}]
  puts "scan: [llength $order] flops into chain $index after [$predecessor getName], before [[$successor getInst] getName], all on [$leaf_net getName]: [join $names { -> }]"
  puts "scan: the successor is [expr {$same_leaf ? {} : {not }}]on the same leaf"
  lappend record "run $index [$leaf_net getName] [$predecessor getName] [[$successor getInst] getName] same_leaf=$same_leaf [join $names { }]"
}

# walk the chains again and write the plan
set new_text $plan_text
set tree_counts [dict create]
dict for {index entry} $chain_first {
  lassign $entry first tree length
  lassign [walk_chain $first] end_index flops
  set last [[lindex $flops end] getName]
  set new_length [llength $flops]
  dict incr tree_counts $tree [expr {$new_length - $length}]
  set json_last [string map {\\ \\\\} $last]
  set pattern [string map [list INDEX $index TREE $tree LENGTH $length] \
    {("index": INDEX, "tree": "TREE", "length": )LENGTH(, "first": "(?:[^"\\]|\\.)*", "last": ")(?:[^"\\]|\\.)*(")}]
  set replacement "\\1$new_length\\2[string map {\\ \\\\ & \\&} $json_last]\\3"
  if {![regsub $pattern $new_text $replacement new_text]} {
    error "scan: cannot rewrite chain $index in $scan_plan_in"
  }
  lappend record "chain $index $length $new_length $last"
}
# the trees' flop counts: "clk_core": {"flops": N, ...
dict for {tree added} $tree_counts {
  if {$added == 0} {
    continue
  }
  set pattern [string map [list TREE $tree] {("TREE": \{"flops": )([0-9]+)}]
  if {![regexp $pattern $new_text -> prefix flops]} {
    error "scan: no flop count of $tree in $scan_plan_in"
  }
  regsub $pattern $new_text "\\1[expr {$flops + $added}]" new_text
}
set handle [open $scan_plan_out w]
puts -nonewline $handle $new_text
close $handle
puts "scan: wrote $scan_plan_out"

eco_write_record $record_file [concat [list "flops_stitched [llength $eco_plan_flops]"] $record]
write_db $output_odb
puts "scan: wrote $output_odb"
