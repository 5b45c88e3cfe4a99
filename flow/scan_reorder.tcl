# Scan chain order by clock leaf

# Runs on a built clock tree, before timing repair and the hold ECO, in a
# session with the constraints read and parasitics estimated. Each chain
# keeps its flops and its length from the chain plan; only the order changes.
# A hop from one flop's QN to the next flop's SI misses hold when the next
# flop is clocked later, so each chain runs from its latest leaf to its
# earliest. The rule:
#   1. Leaves (the nets on the flops' CLK pins) are sorted by their mean
#      arrival, latest first, and cut into bands: a band starts at the latest
#      leaf left and takes every leaf within SCAN_REORDER_BAND_PS below it.
#   2. Within a band, the chain goes to the leaf nearest to where it stands,
#      then from leaf to leaf, each time to the nearest (by the centre of the
#      chain's flops on it).
#   3. Within a leaf, the chain goes to the nearest flop next.
# A hop between bands therefore always runs from a later leaf to an earlier
# one; a hop within a band can run to a later leaf by at most the band width.
#
# Settings come from the environment, each with a default:
#   SCAN_REORDER_PLAN_IN   chain plan to read ($RESULTS_DIR/scan_chains.json)
#   SCAN_REORDER_PLAN_OUT  chain plan to write (the plan read)
#   SCAN_REORDER_CORNER    corner whose arrivals order the leaves (fast, or
#                          the session's only corner)
#   SCAN_REORDER_BAND_PS   band width in ps (5)
#   SCAN_REORDER_MARGIN_PS hold margin of the report in ps (20)

package require json

namespace eval scan_reorder {
  variable chain_count 8
  variable buffer_pattern {^(BUF|HB)}
}

proc scan_reorder_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# the output pin that drives a net, or NULL
proc scan_reorder_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# centre of an instance in microns
proc scan_reorder_centre {inst} {
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  return [list $x $y]
}

# the scan loads that a net reaches, through buffers
# The result is {loads buffers}: loads as odb iterms (SI pins and the out
# gate's A pin), buffers as the odb instances passed on the way. Placement
# repair put buffers on a few long QN nets.
proc scan_reorder_scan_loads {net} {
  set loads {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDFH} $master] && $pin eq "SI"} {
        lappend loads $iterm
      } elseif {[string match scan_chain*_out_gate [$load getName]] && $pin eq "A"} {
        lappend loads $iterm
      } elseif {[regexp $::scan_reorder::buffer_pattern $master]} {
        set output [$load findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend buffers $load
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [list $loads $buffers]
}

# one chain's flops in their present order, read from the netlist
# The walk starts at the scan_in port and follows each QN to the next SI. It
# stops with an error unless it ends at the out gate after exactly the plan's
# length. Starting at the port, not at the plan's first flop, lets the step
# run again on the database before it (make cts_resume) with the plan that it
# wrote: the lengths are the same, the order is read from the netlist.
proc scan_reorder_read_chain {block record} {
  set index [dict get $record index]
  set length [dict get $record length]
  set out_gate [$block findInst "scan_chain${index}_out_gate"]
  if {$out_gate eq "NULL"} {
    error "scan_reorder: chain $index has no scan_chain${index}_out_gate"
  }
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_reorder: chain $index has no connected scan_in port"
  }
  lassign [scan_reorder_scan_loads [$port getNet]] loads passed
  if {[llength $loads] != 1} {
    error "scan_reorder: scan_in\[$index\] reaches [llength $loads] scan loads, expected 1"
  }
  set head_net [[lindex $loads 0] getNet]
  set flop [[lindex $loads 0] getInst]
  set flops {}
  set buffers {}
  set seen [dict create]
  while {1} {
    if {[$flop getName] eq [$out_gate getName]} {
      break
    }
    if {[dict exists $seen [$flop getName]]} {
      error "scan_reorder: chain $index loops back to [$flop getName]"
    }
    dict set seen [$flop getName] 1
    lappend flops $flop
    if {[llength $flops] > $length} {
      error "scan_reorder: chain $index is longer than the plan's $length flops"
    }
    set output_net [[$flop findITerm QN] getNet]
    if {$output_net eq "NULL"} {
      error "scan_reorder: chain $index: QN of [$flop getName] is unconnected"
    }
    lassign [scan_reorder_scan_loads $output_net] loads passed
    lappend buffers {*}$passed
    if {[llength $loads] != 1} {
      error "scan_reorder: chain $index: QN of [$flop getName] reaches [llength $loads] scan loads, expected 1"
    }
    set flop [[lindex $loads 0] getInst]
  }
  if {[llength $flops] != $length} {
    error "scan_reorder: chain $index has [llength $flops] flops, the plan $length"
  }
  set as_planned [expr {[[lindex $flops 0] getName] eq [dict get $record first] \
                          && [[lindex $flops end] getName] eq [dict get $record last]}]
  return [list $flops $head_net $out_gate $buffers $as_planned]
}

# latest rising arrival (ps) of a pin at one corner, from the session's paths
# Each path's tag names its corner second, as in "32 fast ^max clk_core ...".
proc scan_reorder_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [split [$path tag]] 1] ne $corner} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# corner names that the paths at a pin carry
proc scan_reorder_corners {pin} {
  set names {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set name [lindex [split [[$paths next] tag]] 1]
    if {$name ni $names} {
      lappend names $name
    }
  }
  $paths finish
  return $names
}

# STA pin of an odb iterm
proc scan_reorder_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# nearest-first tour over entries {key x y}, from a start point
proc scan_reorder_nearest_tour {entries x y} {
  set tour {}
  while {[llength $entries] > 0} {
    set best 0
    set best_distance ""
    set position 0
    foreach entry $entries {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set chosen [lindex $entries $best]
    lappend tour $chosen
    set entries [lreplace $entries $best $best]
    lassign $chosen key x y
  }
  return $tour
}

# half-perimeter of a net's pins, in microns
proc scan_reorder_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [ord::dbu_to_microns [expr {$width + $height}]]
}

# SI hold slack and SI wire of the chains: {under worst hpwl}
# Slack is the session's worst over its corners; hpwl sums the nets on the
# SI pins, with their functional loads.
proc scan_reorder_measure {chains margin} {
  set under 0
  set worst ""
  set hpwl 0.0
  set nets [dict create]
  foreach chain $chains {
    foreach flop [dict get $chain flops] {
      set scan_input [$flop findITerm SI]
      set slack [get_property [scan_reorder_pin $scan_input] slack_min]
      if {![string is double -strict $slack]} {
        error "scan_reorder: no hold slack at [$flop getName]/SI"
      }
      if {$slack < $margin} {
        incr under
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      dict set nets [[$scan_input getNet] getId] [$scan_input getNet]
    }
  }
  dict for {id net} $nets {
    set hpwl [expr {$hpwl + [scan_reorder_hpwl $net]}]
  }
  return [list $under $worst $hpwl]
}

# quote a string for JSON
proc scan_reorder_json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set block [ord::get_db_block]
set plan_in [scan_reorder_setting SCAN_REORDER_PLAN_IN [file join [scan_reorder_setting RESULTS_DIR .] scan_chains.json]]
set plan_out [scan_reorder_setting SCAN_REORDER_PLAN_OUT $plan_in]
set band_ps [scan_reorder_setting SCAN_REORDER_BAND_PS 5]
set margin_ps [scan_reorder_setting SCAN_REORDER_MARGIN_PS 20]
set start_time [clock seconds]

# read the chain plan
if {![file exists $plan_in]} {
  error "scan_reorder: no chain plan $plan_in"
}
set plan_file [open $plan_in]
set plan [json::json2dict [read $plan_file]]
close $plan_file
set records {}
foreach index [lsort -integer [lmap record [dict get $plan chains] {dict get $record index}]] {
  foreach record [dict get $plan chains] {
    if {[dict get $record index] == $index} {
      lappend records $record
    }
  }
}
set indices [lmap record $records {dict get $record index}]
set expected {}
for {set index 0} {$index < $scan_reorder::chain_count} {incr index} {
  lappend expected $index
}
if {$indices ne $expected} {
  error "scan_reorder: $plan_in lists chains {$indices}, expected 0 to [expr {$scan_reorder::chain_count - 1}] once each"
}
puts "scan_reorder: plan $plan_in, band $band_ps ps"

# read each chain from the netlist
set chains {}
set planned_ends 0
foreach record $records {
  lassign [scan_reorder_read_chain $block $record] flops head_net out_gate buffers as_planned
  lappend chains [dict create record $record flops $flops head_net $head_net out_gate $out_gate buffers $buffers]
  incr planned_ends $as_planned
}
puts "scan_reorder: [llength $chains] chains read with the plan's lengths; $planned_ends start and end on the plan's flops"

# choose the corner
set probe_pin [scan_reorder_pin [[lindex [dict get [lindex $chains 0] flops] 0] findITerm CLK]]
sta::worst_slack_cmd max
set corners [scan_reorder_corners $probe_pin]
set corner [scan_reorder_setting SCAN_REORDER_CORNER ""]
if {$corner eq ""} {
  if {"fast" in $corners} {
    set corner fast
  } elseif {[llength $corners] == 1} {
    set corner [lindex $corners 0]
  } else {
    error "scan_reorder: corners {$corners}; name one in SCAN_REORDER_CORNER"
  }
}
if {$corner ni $corners} {
  error "scan_reorder: corner $corner is not among the session's {$corners}"
}
puts "scan_reorder: leaf arrivals at corner $corner"

# measure before
lassign [scan_reorder_measure $chains $margin_ps] under_before worst_before hpwl_before
puts [format "scan_reorder: before: %d SI under %s ps of hold slack, worst %.1f ps, SI nets %.1f um (HPWL)" \
  $under_before $margin_ps $worst_before $hpwl_before]

# order each chain
set hop_counts [dict create same_leaf 0 to_earlier 0 to_later 0]
set worst_reverse 0.0
set chain_index 0
foreach chain $chains {
  set record [dict get $chain record]

  # group the chain's flops by leaf net
  set leaf_flops [dict create]
  set arrival_of [dict create]
  foreach flop [dict get $chain flops] {
    set clock_iterm [$flop findITerm CLK]
    set arrival [scan_reorder_arrival [scan_reorder_pin $clock_iterm] $corner]
    if {$arrival eq ""} {
      error "scan_reorder: [$flop getName]/CLK has no arrival at corner $corner"
    }
    lassign [scan_reorder_centre $flop] x y
    dict lappend leaf_flops [[$clock_iterm getNet] getName] [list $flop $x $y]
    dict set arrival_of [$flop getName] $arrival
  }

  # each leaf's mean arrival and centre
  set leaves {}
  dict for {leaf entries} $leaf_flops {
    set total 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $entries {
      lassign $entry flop x y
      set total [expr {$total + [dict get $arrival_of [$flop getName]]}]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $entries]
    lappend leaves [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}] [expr {$total / $count}]]
  }

  # bands of leaves, latest first
  set bands {}
  set band {}
  set band_top ""
  foreach leaf [lsort -real -decreasing -index 3 $leaves] {
    if {$band_top ne "" && [lindex $leaf 3] < $band_top - $band_ps} {
      lappend bands $band
      set band {}
      set band_top ""
    }
    if {$band_top eq ""} {
      set band_top [lindex $leaf 3]
    }
    lappend band $leaf
  }
  lappend bands $band

  # tour the bands, then each leaf
  set head_driver [scan_reorder_driver [dict get $chain head_net]]
  if {$head_driver ne "NULL"} {
    lassign [scan_reorder_centre [$head_driver getInst]] x y
  } else {
    lassign [scan_reorder_centre [lindex [dict get $chain flops] 0]] x y
  }
  set ordered {}
  set leaf_of [dict create]
  set leaf_arrival [dict create]
  foreach band $bands {
    foreach leaf [scan_reorder_nearest_tour $band $x $y] {
      lassign $leaf leaf_name leaf_x leaf_y
      dict set leaf_arrival $leaf_name [lindex $leaf 3]
      foreach entry [scan_reorder_nearest_tour [dict get $leaf_flops $leaf_name] $x $y] {
        lassign $entry flop x y
        lappend ordered $flop
        dict set leaf_of [$flop getName] $leaf_name
      }
    }
  }
  if {[llength $ordered] != [llength [dict get $chain flops]]} {
    error "scan_reorder: chain $chain_index: [llength $ordered] flops ordered of [llength [dict get $chain flops]]"
  }

  # count the hops by kind
  for {set position 1} {$position < [llength $ordered]} {incr position} {
    set from_leaf [dict get $leaf_of [[lindex $ordered [expr {$position - 1}]] getName]]
    set to_leaf [dict get $leaf_of [[lindex $ordered $position] getName]]
    set step [expr {[dict get $leaf_arrival $to_leaf] - [dict get $leaf_arrival $from_leaf]}]
    if {$from_leaf eq $to_leaf} {
      dict incr hop_counts same_leaf
    } elseif {$step <= 0} {
      dict incr hop_counts to_earlier
    } else {
      dict incr hop_counts to_later
      set worst_reverse [expr {max($worst_reverse, $step)}]
    }
  }
  puts [format "scan_reorder: chain %d: %d flops on %d leaves in %d bands, leaves %.1f to %.1f ps" \
    $chain_index [llength $ordered] [llength $leaves] [llength $bands] \
    [lindex [lsort -real -index 3 $leaves] end 3] [lindex [lsort -real -index 3 $leaves] 0 3]]
  dict set chain ordered $ordered
  lset chains $chain_index $chain
  incr chain_index
}
puts [format "scan_reorder: hops on one leaf %d, to an earlier leaf %d, to a later leaf within a band %d (at most %.1f ps later)" \
  [dict get $hop_counts same_leaf] [dict get $hop_counts to_earlier] [dict get $hop_counts to_later] $worst_reverse]

# stitch each chain in its new order
# The first SI takes the net that fed the old first SI (the scan_in port's
# buffer); each further SI and the out gate take the previous QN net.
set stranded [dict create]
foreach chain $chains {
  set previous_net [dict get $chain head_net]
  foreach flop [dict get $chain ordered] {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [[$flop findITerm QN] getNet]
  }
  set gate_input [[dict get $chain out_gate] findITerm A]
  $gate_input disconnect
  $gate_input connect $previous_net
  foreach buffer [dict get $chain buffers] {
    dict set stranded [$buffer getName] 1
  }
}

# remove the buffers that drove only scan loads before and now drive nothing
# A chain of such buffers goes one buffer a pass, from its far end.
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach name [dict keys $stranded] {
    set buffer [$block findInst $name]
    set output_net [[$buffer findITerm Y] getNet]
    if {[llength [$output_net getITerms]] == 1 && [llength [$output_net getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output_net
      dict unset stranded $name
      incr removed
      set changed 1
    }
  }
}
puts "scan_reorder: chains stitched again, $removed buffers left without loads removed"

# measure after
estimate_parasitics -placement
lassign [scan_reorder_measure $chains $margin_ps] under_after worst_after hpwl_after
puts [format "scan_reorder: after: %d SI under %s ps of hold slack, worst %.1f ps, SI nets %.1f um (HPWL)" \
  $under_after $margin_ps $worst_after $hpwl_after]

# write the chain plan
# The format is the stitch's; si_wire_um runs from the scan_in port through
# the cell centres to the out gate, Manhattan.
set chain_lines {}
foreach chain $chains {
  set record [dict get $chain record]
  set index [dict get $record index]
  set ordered [dict get $chain ordered]
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    error "scan_reorder: no port scan_in\[$index\]"
  }
  set port_box [$port getBBox]
  set points [list [list [ord::dbu_to_microns [$port_box xMin]] [ord::dbu_to_microns [$port_box yMin]]]]
  foreach flop $ordered {
    lappend points [scan_reorder_centre $flop]
  }
  lassign [[dict get $chain out_gate] getLocation] gate_x gate_y
  lappend points [list [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]]
  set wire 0.0
  for {set position 1} {$position < [llength $points]} {incr position} {
    lassign [lindex $points [expr {$position - 1}]] x0 y0
    lassign [lindex $points $position] x1 y1
    set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set wire_um [format %.1f $wire]
  lappend chain_lines "    {\"index\": $index, \"tree\": [scan_reorder_json_string [dict get $record tree]], \"length\": [llength $ordered], \"first\": [scan_reorder_json_string [[lindex $ordered 0] getName]], \"last\": [scan_reorder_json_string [[lindex $ordered end] getName]], \"si_wire_um\": $wire_um}"
  puts "scan_reorder: chain $index: $wire_um um of SI wire (Manhattan, cell centres), before [dict get $record si_wire_um]"
}
set tree_lines {}
dict for {tree counts} [dict get $plan trees] {
  lappend tree_lines "    [scan_reorder_json_string $tree]: {\"flops\": [dict get $counts flops], \"chains\": [dict get $counts chains]}"
}
set outside_strings {}
foreach name [dict get $plan outside_trees] {
  lappend outside_strings [scan_reorder_json_string $name]
}
set plan_file [open $plan_out w]
puts $plan_file "{"
puts $plan_file "  \"chains\": \["
puts $plan_file [join $chain_lines ",\n"]
puts $plan_file "  \],"
puts $plan_file "  \"trees\": {"
puts $plan_file [join $tree_lines ",\n"]
puts $plan_file "  },"
puts $plan_file "  \"outside_trees\": \[[join $outside_strings {, }]\]"
puts $plan_file "}"
close $plan_file
puts "scan_reorder: plan written to $plan_out in [expr {[clock seconds] - $start_time}] s"
