# Spare cells: islands of tied-off gates and scan flops for metal-only ECOs

# Sourced by flow/hooks/post_global_place.tcl after global placement and
# before the scan chains are stitched. The plan is in the microarchitecture
# (Spare cells (release 1.3)).
#
# Islands follow the logic: the placed standard cells are cut by recursive
# bisection into groups of equal count, one island a group, and each island
# stands on the group's cell nearest its centroid, outside every SRAM halo and
# pin channel. Its spare flops take the clock of most of the group's
# registers, and one more flop takes the second clock where that clock holds
# at least a quarter of them.
#
# Every spare gate input and spare flop D is tied low by a TIELO cell of its
# own island, at most spares_tie_fanout pins a tie cell. Outputs stay open.
# Spare gates, their tie cells and tie nets are dont_touch, so that repair
# neither removes nor resizes them. Spare flops stay free: the tree builder
# must be able to reconnect their clock pins. Each spare flop's CLK is on its
# tree's root net, SE on scan_en, and SI is left for flow/scan_stitch.tcl, so
# the flop lies on a leaf of its own clock and on a scan chain.
#
# Names: spare_<kind>_i<island>_<n>, and spare_tielo_i<island>_<n>.

namespace eval spares {
  # island count: one island for about 1,540 placed cells at release 1.2's size
  variable island_count 48
  # per island: kind, master, count
  variable gate_mix {
    inv    INVx1_ASAP7_75t_R    8
    nand2  NAND2x1_ASAP7_75t_R  6
    nor2   NOR2x1_ASAP7_75t_R   8
    aoi21  AOI21x1_ASAP7_75t_R  4
    oai21  OAI21x1_ASAP7_75t_R  3
    xor2   XOR2x1_ASAP7_75t_R   1
    xnor2  XNOR2x1_ASAP7_75t_R  1
    buf4   BUFx4f_ASAP7_75t_R   2
    buf12  BUFx12f_ASAP7_75t_R  1
  }
  variable flop_master SDFHx1_ASAP7_75t_L
  variable flops_majority 2
  variable flops_second 1
  variable second_share 0.25
  variable tie_master TIELOx1_ASAP7_75t_R
  variable tie_fanout 16
  # clock trees: kind name of the flop, root gate
  variable trees {
    dffcore u_clk/u_gate_core/u_icg
    dffdiv2 u_clk/u_gate_div2/u_icg
    dffdiv4 u_clk/u_gate_div4/u_icg
  }
  # An island's footprint is kept this far (um) from every SRAM halo and pin
  # channel, so that legalization does not push its cells into them.
  variable keepout_margin 1.0
  # island rows: cells are put side by side up to this width (um) a row
  variable island_row_um 4.0
  # a spare flop goes beside a root-clocked register of its tree this near (um, Manhattan) the island
  variable flop_reach_um 15.0
  # the neighbourhood (um, Manhattan) in which a candidate register's root-clocked neighbours count
  variable flop_cluster_um 8.0
  # the reach of an island (um, Manhattan): every register has a spare flop of its clock this near
  variable reach_um 40.0
}

# the root gate behind a register's clock pin, or "" (walks buffers, inverters and unit clock gates)
proc spares_clock_root {clock_iterm roots} {
  set iterm $clock_iterm
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set instance [$driver getInst]
    set name [$instance getName]
    if {[dict exists $roots $name]} {
      return [dict get $roots $name]
    }
    set master [[$instance getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$instance findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set iterm [$instance findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# groups of equal count by recursive bisection across the longer side; items are {x y kind}
proc spares_bisect {items groups} {
  if {$groups <= 1 || [llength $items] < 2} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set left_groups [expr {$groups / 2}]
  set split [expr {int(round(double([llength $items]) * $left_groups / $groups))}]
  return [concat \
    [spares_bisect [lrange $sorted 0 [expr {$split - 1}]] $left_groups] \
    [spares_bisect [lrange $sorted $split end] [expr {$groups - $left_groups}]]]
}

# keep-out boxes (um): every SRAM with its halo, and its pin channel, grown by the margin
proc spares_keepouts {block} {
  set margin $::spares::keepout_margin
  set boxes {}
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$instance getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    # The pin channel lies on the side where the SRAM's signal pins are
    # (flow/floorplan.py): halo and channel together are 2.43 um wide.
    set pin_x {}
    foreach iterm [$instance getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend pin_x [ord::dbu_to_microns $x]
        break
      }
    }
    set west_extra 1.08
    set east_extra 1.08
    if {[llength $pin_x] > 0} {
      if {abs([lindex $pin_x 0] - $x0) < abs([lindex $pin_x 0] - $x1)} {
        set west_extra 2.43
      } else {
        set east_extra 2.43
      }
    }
    lappend boxes [list [expr {$x0 - $west_extra - $margin}] [expr {$y0 - 1.08 - $margin}] \
      [expr {$x1 + $east_extra + $margin}] [expr {$y1 + 1.08 + $margin}] [$instance getName]]
  }
  return $boxes
}

# whether an island centred on (x, y) would reach into a keep-out
# The island's cells stand in rows of at most island_row_um, centred on its
# point: five rows of 4 um, 1.35 um tall; the half sizes below cover that.
proc spares_in_keepout {x y keepouts {half_width ""} {half_height 1.5}} {
  if {$half_width eq ""} {
    set half_width [expr {$::spares::island_row_um / 2.0 + 0.5}]
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x + $half_width > $x0 && $x - $half_width < $x1 && $y + $half_height > $y0 && $y - $half_height < $y1} {
      return 1
    }
  }
  return 0
}

proc spares_new_cell {block master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "spares: instance $name exists already"
  }
  set instance [odb::dbInst_create $block $master $name]
  $instance setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $instance setPlacementStatus PLACED
  return $instance
}

proc spares_insert {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x0 [ord::dbu_to_microns [$core xMin]]
  set core_y0 [ord::dbu_to_microns [$core yMin]]
  set core_x1 [ord::dbu_to_microns [$core xMax]]
  set core_y1 [ord::dbu_to_microns [$core yMax]]
  set row_height 0.27
  # cells and nets to set dont_touch after global_connect
  set held_insts {}
  set held_nets {}

  # the trees' root nets and the scan enable
  set roots [dict create]
  set root_nets [dict create]
  foreach {kind gate} $::spares::trees {
    set instance [$block findInst $gate]
    if {$instance eq "NULL"} {
      error "spares: no root gate $gate"
    }
    dict set roots $gate $kind
    dict set root_nets $kind [[$instance findITerm GCLK] getNet]
  }
  set scan_enable_port [$block findBTerm scan_en]
  if {$scan_enable_port eq "NULL"} {
    error "spares: no port scan_en"
  }
  set scan_enable_net [$scan_enable_port getNet]

  # placed standard cells, each with its register's clock
  set items {}
  set clock_of_net [dict create]
  set ungated_points [dict create dffcore {} dffdiv2 {} dffdiv4 {}]
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || ![$instance isPlaced] || [$instance getPlacementStatus] eq "FIRM"} {
      continue
    }
    set master_name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
      continue
    }
    set kind ""
    set ungated 0
    set box [$instance getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[regexp {^(DFF|SDF)} $master_name]} {
      set clock_iterm [$instance findITerm CLK]
      set net [$clock_iterm getNet]
      set key [expr {$net eq "NULL" ? "" : [$net getId]}]
      if {![dict exists $clock_of_net $key]} {
        dict set clock_of_net $key [spares_clock_root $clock_iterm $roots]
      }
      set kind [dict get $clock_of_net $key]
      # a register on its tree's root net, not behind a unit clock gate
      if {$kind ne "" && $net eq [dict get $root_nets $kind]} {
        set ungated 1
        dict lappend ungated_points $kind [list $x $y]
      }
    }
    lappend items [list $x $y $kind $ungated]
  }
  set groups [spares_bisect $items $::spares::island_count]
  set keepouts [spares_keepouts $block]

  set island 0
  set flops_beside 0
  set records {}
  set plans {}
  set totals [dict create]
  foreach group $groups {
    # the group's centroid, then its cell nearest the centroid outside every keep-out
    set sum_x 0.0
    set sum_y 0.0
    # Flops count by the registers on each tree's root net: a spare flop is
    # clocked from the root, and shares a leaf with such registers. Where the
    # group has none, every register counts.
    set counts [dict create dffcore 0 dffdiv2 0 dffdiv4 0]
    set all_counts [dict create dffcore 0 dffdiv2 0 dffdiv4 0]
    foreach item $group {
      set sum_x [expr {$sum_x + [lindex $item 0]}]
      set sum_y [expr {$sum_y + [lindex $item 1]}]
      lassign $item x y kind ungated
      if {$kind ne ""} {
        dict incr all_counts $kind
        if {$ungated} {
          dict incr counts $kind
        }
      }
    }
    if {[dict get $counts dffcore] + [dict get $counts dffdiv2] + [dict get $counts dffdiv4] == 0} {
      set counts $all_counts
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    set best ""
    set best_distance 1e9
    foreach item $group {
      lassign $item x y
      if {[spares_in_keepout $x $y $keepouts]} {
        continue
      }
      if {$x < $core_x0 + 3.0 || $x > $core_x1 - 3.0 || $y < $core_y0 + 2.0 || $y > $core_y1 - 2.0} {
        continue
      }
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $x $y]
      }
    }
    if {$best eq ""} {
      error "spares: island $island has no cell outside the keep-outs"
    }
    lassign $best island_x island_y

    # the island's flops: the group's main clock, and its second where that holds a quarter
    set registers [expr {[dict get $counts dffcore] + [dict get $counts dffdiv2] + [dict get $counts dffdiv4]}]
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $counts]
    set flop_kinds {}
    for {set n 0} {$n < $::spares::flops_majority} {incr n} {
      lappend flop_kinds [lindex $ranked 0]
    }
    if {$registers > 0 && [lindex $ranked 3] >= $::spares::second_share * $registers} {
      for {set n 0} {$n < $::spares::flops_second} {incr n} {
        lappend flop_kinds [lindex $ranked 2]
      }
    }

    lappend plans [list $island_x $island_y [llength $group] $counts $flop_kinds]
    incr island
  }

  # every register with a spare flop of its clock within reach
  # The majority rule leaves some registers without one (design review SP-6):
  # each such register gives the island nearest it, if that lies within reach,
  # one more flop of its clock, until none is left.
  set reach $::spares::reach_um
  set added 0
  set flop_points [dict create dffcore {} dffdiv2 {} dffdiv4 {}]
  foreach plan $plans {
    lassign $plan px py size counts kinds
    foreach kind $kinds {
      dict lappend flop_points $kind [list $px $py]
    }
  }
  foreach item $items {
    lassign $item x y kind
    if {$kind eq ""} {
      continue
    }
    set covered 0
    foreach point [dict get $flop_points $kind] {
      lassign $point px py
      if {abs($px - $x) + abs($py - $y) <= $reach} {
        set covered 1
        break
      }
    }
    if {$covered} {
      continue
    }
    set nearest -1
    set nearest_distance $reach
    set index 0
    foreach plan $plans {
      lassign $plan px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance <= $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
      incr index
    }
    if {$nearest < 0} {
      continue
    }
    set plan [lindex $plans $nearest]
    lset plans $nearest 4 [concat [lindex $plan 4] [list $kind]]
    dict lappend flop_points $kind [lrange $plan 0 1]
    incr added
  }
  puts "spares: $added spare flops added for registers without one of their clock within $reach um"

  set island 0
  foreach plan $plans {
    lassign $plan island_x island_y group_size counts flop_kinds

    # cells in rows from the island's point
    set tag [format i%02d $island]
    set cells {}
    foreach {kind master count} $::spares::gate_mix {
      for {set n 0} {$n < $count} {incr n} {
        lappend cells [list $kind $master "spare_${kind}_${tag}_$n"]
      }
    }
    set flop_cells {}
    set flop_index [dict create]
    foreach kind $flop_kinds {
      dict incr flop_index $kind
      lappend flop_cells [list $kind $::spares::flop_master "spare_${kind}_${tag}_[expr {[dict get $flop_index $kind] - 1}]"]
    }
    # rows centred on the island's point
    set row_count 5
    set row_start [expr {$island_x - $::spares::island_row_um / 2.0}]
    set x $row_start
    set y [expr {$island_y - $row_count * $row_height / 2.0}]
    set instances {}
    # A cell that would pass the row's width starts the next row.
    foreach cell $cells {
      lassign $cell kind master name
      set width [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth]]
      if {$x + $width - $row_start > $::spares::island_row_um} {
        set x $row_start
        set y [expr {$y + $row_height}]
      }
      set instance [spares_new_cell $block $master $name $x $y]
      lappend instances [list $kind $instance]
      set x [expr {$x + $width}]
    }

    # each flop beside a root-clocked register of its tree within
    # flop_reach_um of the island, the one with most such registers around
    # it (within flop_cluster_um), so that the tree builder puts it on a
    # full leaf rather than on a small one of its own (design review SP-14);
    # else in the island's rows
    set used_points {}
    foreach cell $flop_cells {
      lassign $cell kind master name
      set best ""
      set best_score -1
      set best_distance 0.0
      set points [dict get $ungated_points $kind]
      foreach point $points {
        lassign $point px py
        set distance [expr {abs($px - $island_x) + abs($py - $island_y)}]
        # a flop beside it stands one row up, about 1.4 x 0.3 um
        if {$distance > $::spares::flop_reach_um || [lsearch -exact $used_points $point] >= 0 \
            || [spares_in_keepout $px [expr {$py + $row_height}] $keepouts 1.5 0.5]} {
          continue
        }
        set score 0
        foreach other $points {
          lassign $other ox oy
          if {abs($ox - $px) + abs($oy - $py) <= $::spares::flop_cluster_um} {
            incr score
          }
        }
        if {$score > $best_score || ($score == $best_score && $distance < $best_distance)} {
          set best $point
          set best_score $score
          set best_distance $distance
        }
      }
      if {$best ne ""} {
        lappend used_points $best
        lassign $best px py
        set instance [spares_new_cell $block $master $name $px [expr {$py + $row_height}]]
        incr flops_beside
      } else {
        set width [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth]]
        if {$x + $width - $row_start > $::spares::island_row_um} {
          set x $row_start
          set y [expr {$y + $row_height}]
        }
        set instance [spares_new_cell $block $master $name $x $y]
        set x [expr {$x + $width}]
      }
      lappend instances [list $kind $instance]
    }

    # tie every spare input low: gate inputs and flop D
    set tie_pins {}
    foreach entry $instances {
      lassign $entry kind instance
      if {[string match dff* $kind]} {
        lappend tie_pins [$instance findITerm D]
        [$instance findITerm CLK] connect [dict get $root_nets $kind]
        [$instance findITerm SE] connect $scan_enable_net
        continue
      }
      foreach iterm [$instance getITerms] {
        if {[$iterm isInputSignal]} {
          lappend tie_pins $iterm
        }
      }
    }
    set tie_count [expr {([llength $tie_pins] + $::spares::tie_fanout - 1) / $::spares::tie_fanout}]
    set tie_width [ord::dbu_to_microns [[[ord::get_db] findMaster $::spares::tie_master] getWidth]]
    for {set n 0} {$n < $tie_count} {incr n} {
      if {$x + $tie_width - $row_start > $::spares::island_row_um} {
        set x $row_start
        set y [expr {$y + $row_height}]
      }
      set tie [spares_new_cell $block $::spares::tie_master "spare_tielo_${tag}_$n" $x $y]
      set x [expr {$x + $tie_width}]
      set net [odb::dbNet_create $block "spare_tie_${tag}_$n"]
      [$tie findITerm L] connect $net
      foreach iterm [lrange $tie_pins [expr {$n * $::spares::tie_fanout}] [expr {($n + 1) * $::spares::tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend held_insts $tie
      lappend held_nets $net
    }
    foreach entry $instances {
      lassign $entry kind instance
      if {![string match dff* $kind]} {
        lappend held_insts $instance
      }
    }

    foreach {kind master count} $::spares::gate_mix {
      dict incr totals $kind $count
    }
    foreach kind $flop_kinds {
      dict incr totals $kind
    }
    dict incr totals tielo $tie_count
    lappend records [list $island $island_x $island_y $group_size $counts $flop_kinds $tie_count]
    puts [format "spares: island %s at (%.2f, %.2f) um for %d cells (root-clocked registers core %d, div2 %d, div4 %d): flops %s, %d tie cells" \
      $tag $island_x $island_y $group_size [dict get $counts dffcore] [dict get $counts dffdiv2] \
      [dict get $counts dffdiv4] [join $flop_kinds {, }] $tie_count]
    incr island
  }
  # supply pins: the cells come after the floorplan's global_connect, so
  # their VDD and VSS join the supply nets here (release 1.3 had them on no
  # net: sign-off's grid and ir checks failed on 3,744 pins)
  global_connect
  # dont_touch once connected: odb refuses to connect a dont_touch instance
  foreach instance $held_insts {
    $instance setDoNotTouch 1
  }
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  set total 0
  foreach {kind count} $totals {
    incr total $count
  }
  puts "spares: $flops_beside spare flops beside a root-clocked register of their tree, the rest in their islands' rows"
  puts "spares: $island islands, $total cells: [join [lmap {kind count} $totals {format {%s %d} $kind $count}] {, }]"
}

if {![info exists ::spares_no_run]} { spares_insert }
