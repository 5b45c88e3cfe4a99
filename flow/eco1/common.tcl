# ECO 1 stage: procedures that the step scripts share

# Each step reads one database and writes the next (eco/stage.mk). Cells that
# the ECO makes carry the bool property eco1_new; nets whose pins changed
# carry eco1_touched until the route step has routed them again (it makes
# each such net anew, so that the incremental router routes it). Both are
# kept in the database, so a step can restart from any saved database.
#
# Names in the plan and the records are in the netlist's form, as
# write_verilog prints them (u_out/record[5]$_SDFFCE_PN0P_); odb keeps the
# brackets of flattened names escaped (u_out/record\[5\]$_SDFFCE_PN0P_) and
# those of port nets plain (blk_num[0]), so lookups try both.

proc eco_require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

set ::eco_lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# one corner's libraries, as flow/eco_route_hold.tcl reads them
proc eco_read_corner_libraries {corner} {
  foreach vt {L R SL} {
    foreach {group version extension} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz \
                                        SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
      read_liberty $::eco_lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${version}${extension}
    }
  }
  read_liberty $::eco_lib_dir/fakeram7_256x32.lib
}

proc eco_escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [eco_escaped $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}

proc eco_find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [eco_escaped $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  return $net
}

# the netlist form of an odb name
proc eco_plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc eco_mark_new {inst} {
  odb::dbBoolProperty_create $inst eco1_new 1
}

proc eco_is_new {inst} {
  return [expr {[odb::dbBoolProperty_find $inst eco1_new] ne "NULL"}]
}

proc eco_touch_net {net} {
  if {[odb::dbBoolProperty_find $net eco1_touched] eq "NULL"} {
    odb::dbBoolProperty_create $net eco1_touched 1
  }
}

proc eco_touched_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[odb::dbBoolProperty_find $net eco1_touched] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc eco_clear_touched {nets} {
  foreach net $nets {
    set property [odb::dbBoolProperty_find $net eco1_touched]
    if {$property ne "NULL"} {
      odb::dbProperty_destroy $property
    }
  }
}

proc eco_new_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[eco_is_new $inst]} {
      lappend insts $inst
    }
  }
  return $insts
}

# fill and decap cells, which the ECO may take out where it needs sites
proc eco_is_fill_master {master_name} {
  return [regexp {^(FILLER|DECAP)} $master_name]
}

# every start cell LOCKED, so that only the ECO's own cells can move
# The result lists each changed cell with its status before, for eco_restore_start_cells.
proc eco_lock_start_cells {} {
  set saved {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[eco_is_new $inst]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status ne "LOCKED"} {
      lappend saved [list $inst $status]
      $inst setPlacementStatus LOCKED
    }
  }
  return $saved
}

proc eco_restore_start_cells {saved} {
  foreach entry $saved {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}

# places and masters of the start cells: name -> {x y orient master}
proc eco_start_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[eco_is_new $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict set places [$inst getName] [list $x $y [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $places
}

# start cells that moved or changed master since eco_start_places; an error when any did
proc eco_check_unmoved {places step} {
  set moved {}
  set resized {}
  dict for {name place} $places {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[list $x $y [$inst getOrient]] ne [lrange $place 0 2]} {
      lappend moved $name
    }
    if {[[$inst getMaster] getName] ne [lindex $place 3]} {
      lappend resized "$name ([lindex $place 3] -> [[$inst getMaster] getName])"
    }
  }
  if {[llength $resized] > 0} {
    puts "$step: master changes: [join $resized {, }]"
    error "$step: [llength $resized] start cells changed master"
  }
  if {[llength $moved] > 0} {
    error "$step: [llength $moved] start cells moved, among them [lrange $moved 0 4]"
  }
  puts "$step: no start cell moved or changed master ([dict size $places] checked)"
}

# dont_touch on every start cell, so that no command of the step may resize
# or remove one; the result lists the cells set, for eco_release_start_cells
proc eco_hold_start_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![eco_is_new $inst] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  return $held
}

proc eco_release_start_cells {held} {
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}

# ---------------------------------------------------------------------------
# free sites: rows with their fixed cells, fill counted as free

# The rows of the core by their y: each y holds one or more row segments (macros
# split rows), each with its site width, orientation, x span and height.
proc eco_rows {} {
  set rows [dict create]
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set box [$row getBBox]
    dict lappend rows $y [list [$site getWidth] [$row getOrient] [$box xMin] [$box xMax] [$site getHeight]]
  }
  return $rows
}

# per row y: intervals taken by cells other than fill, and the fill cells
proc eco_row_occupancy {rows} {
  set taken [dict create]
  set fill [dict create]
  set row_height [lindex [dict get $rows [lindex [dict keys $rows] 0]] 0 4]
  foreach inst [[ord::get_db_block] getInsts] {
    set status [$inst getPlacementStatus]
    if {$status eq "NONE" || $status eq "UNPLACED"} {
      continue
    }
    set box [$inst getBBox]
    set is_fill [eco_is_fill_master [[$inst getMaster] getName]]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      if {![dict exists $rows $y]} {
        continue
      }
      if {$is_fill} {
        dict lappend fill $y [list [$box xMin] [$box xMax] $inst]
      } else {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  return [list $taken $fill]
}

# the free place nearest a point for a cell of the given width
# A place is free when no cell but fill or decap covers it. Each fill cell
# taken out counts as FILL_COST and a fill cell cut in part (its rest must
# be filled again, with a new cell) as SLIVER_COST, in DBU of distance, so
# that a new cell takes the place of whole fill cells where one is near.
# The result is {x y orient} in DBU, or "" when no row within max_rows has room.
set ::eco_fill_cost 500
set ::eco_sliver_cost 5000
set ::eco_search_dbu 30000
proc eco_nearest_free {rows taken_name fill_name width target_x target_y max_rows} {
  upvar $taken_name taken $fill_name fill
  set best ""
  set best_cost ""
  dict for {y segments} $rows {
   foreach row $segments {
    lassign $row site_width orient row_min row_max row_height
    if {abs($y - $target_y) > $max_rows * $row_height} {
      continue
    }
    set intervals {}
    if {[dict exists $taken $y]} {
      set intervals [lsort -integer -index 0 [dict get $taken $y]]
    }
    set fills {}
    if {[dict exists $fill $y]} {
      foreach entry [dict get $fill $y] {
        if {abs([lindex $entry 0] - $target_x) < $::eco_search_dbu} {
          lappend fills [lrange $entry 0 1]
        }
      }
    }
    set cursor $row_min
    lappend intervals [list $row_max $row_max]
    foreach interval $intervals {
      if {[lindex $interval 1] <= $row_min} {
        continue
      }
      if {[lindex $interval 0] > $row_max} {
        set interval [list $row_max $row_max]
      }
      lassign $interval start end
      if {$start - $cursor >= $width} {
        # candidates: the stretch's start, the site nearest the target, and every fill cell's edges
        set want [expr {$target_x - $width / 2}]
        set near [expr {max($cursor, min($want, $start - $width))}]
        set near [expr {$row_min + (($near - $row_min + $site_width - 1) / $site_width) * $site_width}]
        set candidates [list $cursor $near [expr {$start - $width}]]
        foreach entry $fills {
          lassign $entry fill_min fill_max
          if {$fill_min >= $cursor && $fill_max <= $start} {
            lappend candidates $fill_min [expr {$fill_max - $width}]
          }
        }
        foreach x [lsort -integer -unique $candidates] {
          if {$x < $cursor || $x + $width > $start || ($x - $row_min) % $site_width != 0} {
            continue
          }
          set removed 0
          set sliver 0
          foreach entry $fills {
            lassign $entry fill_min fill_max
            if {$fill_max > $x && $fill_min < $x + $width} {
              incr removed
              if {$fill_min < $x || $fill_max > $x + $width} {
                set sliver 1
              }
            }
          }
          set cost [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y) \
            + $removed * $::eco_fill_cost + $sliver * $::eco_sliver_cost}]
          if {$best_cost eq "" || $cost < $best_cost} {
            set best [list $x $y $orient]
            set best_cost $cost
          }
        }
      }
      set cursor [expr {max($cursor, $end)}]
      if {$cursor >= $row_max} {
        break
      }
    }
   }
  }
  return $best
}

# place a new cell on free sites near a point, taking out the fill there
# Returns the names of the fill cells removed.
proc eco_place_on_free_sites {inst target_x target_y rows_name taken_name fill_name} {
  upvar $rows_name rows $taken_name taken $fill_name fill
  set width [[$inst getMaster] getWidth]
  set found ""
  foreach max_rows {2 6 20 200} {
    set found [eco_nearest_free $rows taken fill $width $target_x $target_y $max_rows]
    if {$found ne ""} {
      break
    }
  }
  if {$found eq ""} {
    error "no free sites for [$inst getName] ([[$inst getMaster] getName])"
  }
  lassign $found x y orient
  set removed {}
  set kept {}
  if {[dict exists $fill $y]} {
    foreach entry [dict get $fill $y] {
      lassign $entry fill_min fill_max fill_inst
      if {$fill_max > $x && $fill_min < $x + $width} {
        lappend removed [$fill_inst getName]
        odb::dbInst_destroy $fill_inst
      } else {
        lappend kept $entry
      }
    }
    dict set fill $y $kept
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend taken $y [list $x [expr {$x + $width}]]
  return $removed
}

# ---------------------------------------------------------------------------
# clock trees

# buffers and inverters of a clock tree below a gate's output, and its leaf nets:
# {leaf_buffer leaf_net sink_count} for each net that reaches register clock pins
proc eco_tree_leaves {gate_inst} {
  set leaves {}
  set pending [list [[$gate_inst findITerm GCLK] getNet]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|CKINV|HB|INV)} $master]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $master]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver ne ""} {
        lappend leaves [list $driver $net $sinks]
      }
    }
  }
  return $leaves
}

# the box (database units) of the register sinks on a clock net: {x0 y0 x1 y1}, by cell centres
proc eco_leaf_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF)} [[$load getMaster] getName]]} {
      continue
    }
    if {[$load getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    lassign [eco_centre $load] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    error "eco_leaf_box: no placed register on [$net getName]"
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------------------
# incremental routing of the touched nets

# The nets of the pins listed in ECO1_ROUTE_EXTRA (one INSTANCE/PIN a line)
# are made anew too: the detailed router's DRT-1231 (a pin without access
# point) names such pins, on nets that the ECO did not touch, and the stage
# runs the step again with them (eco/stage.mk), as the closing notes advise.
proc eco_route {output_odb step} {
  set block [ord::get_db_block]
  # the flow's routing layers (config.mk and the platform's fastroute.tcl), as flow/eco_route_hold.tcl sets them
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -clock M4-M7
  set_routing_layers -signal M2-M7
  global_route -start_incremental
  set nets [eco_touched_nets]
  if {[info exists ::env(ECO1_ROUTE_EXTRA)] && [file exists $::env(ECO1_ROUTE_EXTRA)]} {
    set handle [open $::env(ECO1_ROUTE_EXTRA) r]
    # one pin a line, INSTANCE/PIN as DRT-1231 names it
    foreach name [split [read $handle] "\n"] {
      if {$name eq ""} {
        continue
      }
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "$step: no instance of pin $name in ECO1_ROUTE_EXTRA"
      }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "$step: no net on pin $name in ECO1_ROUTE_EXTRA"
      }
      lappend nets [$iterm getNet]
    }
    close $handle
  }
  set nets [lsort -unique $nets]
  eco_clear_touched $nets
  set rerouted {}
  foreach net $nets {
    lappend rerouted [eco_plain [$net getName]]
    eco_renew_net $net
  }
  puts "$step: [llength $nets] nets to route again"
  global_route -end_incremental
  set drc_report [file rootname $output_odb]_drc.rpt
  if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
    # eco/stage.mk reads the pins that DRT-1231 names from this log and runs the step again
    puts "$step: detailed_route stopped: $message"
    exit 3
  }
  set violations 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report r]
    foreach line [split [read $handle] "\n"] {
      if {[string match "violation type*" $line]} {
        incr violations
      }
    }
    close $handle
  }
  if {$violations > 0} {
    error "$step: $violations routing violations left, in $drc_report"
  }
  # every net routed again has a wire now (a net of several pins without one is open)
  set unrouted {}
  foreach name $rerouted {
    set net [eco_find_net $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted] > 0} {
    error "$step: [llength $unrouted] nets without a wire after routing, among them [lrange $unrouted 0 4]"
  }
  return $rerouted
}

# A net made again in this session, under its name, with its pins, type and
# rule: the incremental router routes a net that is made between
# -start_incremental and -end_incremental (as flow/eco_route_hold.tcl makes
# its buffers' nets), while a net made in an earlier session and only
# reconnected here got no route (run eco1-3: 70 new nets open at sign-off).
# The old wire and guides go with the old net.
proc eco_renew_net {net} {
  set block [ord::get_db_block]
  set name [$net getName]
  set sig_type [$net getSigType]
  set rule [$net getNonDefaultRule]
  set dont_touch [$net isDoNotTouch]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  foreach bterm $bterms {
    $bterm disconnect
  }
  odb::dbNet_destroy $net
  set renewed [odb::dbNet_create $block $name]
  $renewed setSigType $sig_type
  if {$rule ne "NULL"} {
    $renewed setNonDefaultRule $rule
  }
  if {$dont_touch} {
    $renewed setDoNotTouch 1
  }
  foreach iterm $iterms {
    $iterm connect $renewed
  }
  foreach bterm $bterms {
    $bterm connect $renewed
  }
  return $renewed
}

# a step's record: one line a figure, "name value"
proc eco_write_record {path lines} {
  set handle [open $path w]
  foreach line $lines {
    puts $handle $line
  }
  close $handle
}
