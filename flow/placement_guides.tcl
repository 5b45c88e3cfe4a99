# Placement guides from the data flow

# Sourced before global placement (pre-global-place hook). Each guide is an
# INCLUSIVE region with one group of cells, found by name from the unit's
# hierarchical prefix. Global placement places a region's group inside it and
# keeps every other cell out of its sites, whatever the region's type, so each
# region is sized from its cells' area at ANTHEM_GUIDE_DENSITY and stops short
# of the core edge, leaving a channel for the port buffers that buffer_ports
# adds after this script. Legalisation lets other cells into an INCLUSIVE
# region, so clock, hold and repair buffers, which join no group, find room.

set guide_density 0.65
if {[info exists ::env(ANTHEM_GUIDE_DENSITY)] && $::env(ANTHEM_GUIDE_DENSITY) ne ""} {
  set guide_density $::env(ANTHEM_GUIDE_DENSITY)
}

set guide_block [ord::get_db_block]
set guide_dbu [$guide_block getDbUnitsPerMicron]

proc guide_fail {message} {
  utl::error FLW 931 "placement_guides: $message"
}

proc guide_um {dbu_value} {
  global guide_dbu
  return [expr {$dbu_value / double($guide_dbu)}]
}

proc guide_dbu {um_value} {
  global guide_dbu
  return [expr {round($um_value * $guide_dbu)}]
}

# the site and row grid of the core
set guide_core [$guide_block getCoreArea]
set guide_row [lindex [$guide_block getRows] 0]
if {$guide_row eq ""} {
  guide_fail "the block has no rows"
}
set guide_site_width [[$guide_row getSite] getWidth]
set guide_row_height [[$guide_row getSite] getHeight]

# round a box outwards to whole sites and rows, within the core
proc guide_snap {x0 y0 x1 y1} {
  global guide_core guide_site_width guide_row_height
  set cx [$guide_core xMin]
  set cy [$guide_core yMin]
  set x0 [expr {$cx + int(floor(($x0 - $cx) / double($guide_site_width))) * $guide_site_width}]
  set y0 [expr {$cy + int(floor(($y0 - $cy) / double($guide_row_height))) * $guide_row_height}]
  set x1 [expr {$cx + int(ceil(($x1 - $cx) / double($guide_site_width))) * $guide_site_width}]
  set y1 [expr {$cy + int(ceil(($y1 - $cy) / double($guide_row_height))) * $guide_row_height}]
  return [list [expr {max($x0, $cx)}] [expr {max($y0, $cy)}] \
    [expr {min($x1, [$guide_core xMax])}] [expr {min($y1, [$guide_core yMax])}]]
}

# movable standard cells whose names begin with a prefix
proc guide_cells {prefix} {
  global guide_block
  set cells {}
  foreach inst [$guide_block getInsts] {
    if {![string match "${prefix}*" [$inst getName]]} {
      continue
    }
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc guide_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [guide_um [$master getWidth]] * [guide_um [$master getHeight]]}]
  }
  return $area
}

# fixed blocks (SRAMs) with their halo, which no region may cover
proc guide_blocked_boxes {} {
  global guide_block
  set boxes {}
  foreach inst [$guide_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow_x 0
    set grow_y 0
    if {$halo ne "NULL"} {
      set grow_x [expr {max([$halo xMin], [$halo xMax])}]
      set grow_y [expr {max([$halo yMin], [$halo yMax])}]
    }
    lappend boxes [list [$inst getName] [expr {[$box xMin] - $grow_x}] [expr {[$box yMin] - $grow_y}] \
      [expr {[$box xMax] + $grow_x}] [expr {[$box yMax] + $grow_y}]]
  }
  return $boxes
}

# create one INCLUSIVE region with its group of cells
proc guide_region {name box cells} {
  global guide_block guide_density
  lassign $box x0 y0 x1 y1
  foreach blocked [guide_blocked_boxes] {
    lassign $blocked macro bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      guide_fail "region $name covers $macro"
    }
  }
  set area [guide_area $cells]
  set region_area [expr {[guide_um [expr {$x1 - $x0}]] * [guide_um [expr {$y1 - $y0}]]}]
  set density [expr {$area / $region_area}]
  if {$density > $guide_density + 0.05} {
    guide_fail [format "region %s holds %.1f um2 of cells in %.1f um2 (%.2f)" $name $area $region_area $density]
  }
  if {[$guide_block findRegion $name] ne "NULL"} {
    guide_fail "region $name exists already"
  }
  set region [odb::dbRegion_create $guide_block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "placement_guides: %s: %d cells, %.1f um2 in (%.2f %.2f) (%.2f %.2f) um, %.1f um2, density %.2f" \
    $name [llength $cells] $area [guide_um $x0] [guide_um $y0] [guide_um $x1] [guide_um $y1] $region_area $density]
}

# the registers that drive the east ports, traced back through buffers
proc guide_port_drivers {pattern prefix} {
  global guide_block
  set drivers {}
  foreach port [$guide_block getBTerms] {
    if {![string match $pattern [$port getName]] || [$port getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$port getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        # go through the buffer to the net on its input
        set net "NULL"
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
          }
        }
        continue
      }
      if {[string match "${prefix}*" [$driver getName]] && [lsearch -exact $drivers $driver] < 0} {
        lappend drivers $driver
      }
      break
    }
  }
  return $drivers
}

# mean height of the ports that match a pattern (dbu)
proc guide_port_y {pattern} {
  global guide_block
  set sum 0
  set count 0
  foreach port [$guide_block getBTerms] {
    if {[string match $pattern [$port getName]]} {
      set box [$port getBBox]
      incr sum [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    guide_fail "no port matches $pattern"
  }
  return [expr {$sum / $count}]
}

# a box against the east edge of the core, centred on a height, sized for an area
# The box is ASPECT times as tall as it is wide and stops CHANNEL um short of the edge.
proc guide_east_box {area centre_y aspect channel_um} {
  global guide_core guide_density
  set region_um2 [expr {$area / $guide_density}]
  set width [guide_dbu [expr {sqrt($region_um2 / $aspect)}]]
  set height [guide_dbu [expr {sqrt($region_um2 * $aspect)}]]
  set x1 [expr {[$guide_core xMax] - [guide_dbu $channel_um]}]
  set box [guide_snap [expr {$x1 - $width}] [expr {$centre_y - $height / 2}] $x1 [expr {$centre_y + $height / 2}]]
  return $box
}

# u_out at the east edge, beside the e_* ports
# ANTHEM_GUIDE_OUT: "unit" puts every cell of u_out there, "stage" only the
# registers that drive the ports, "none" (the default) no region. Without a
# region the placer already puts the port registers 7 to 11 um from their
# ports, and both regions cost wire length (specification, Floorplan).
set guide_out none
if {[info exists ::env(ANTHEM_GUIDE_OUT)] && $::env(ANTHEM_GUIDE_OUT) ne ""} {
  set guide_out $::env(ANTHEM_GUIDE_OUT)
}
# The channel holds the output port buffers: 5 ports, 2 um.
set guide_edge_channel_um 2.16
set guide_east_aspect 4.0
# smallest region (um2)
set guide_min_area_um2 40.0
puts "placement_guides: density $guide_density, u_out guide '$guide_out'"
switch -- $guide_out {
  unit {
    set cells [guide_cells u_out/]
  }
  stage {
    set cells [guide_port_drivers e_* u_out/]
  }
  none {
    set cells {}
  }
  default {
    guide_fail "ANTHEM_GUIDE_OUT is '$guide_out', not unit, stage or none"
  }
}
if {$guide_out ne "none"} {
  if {[llength $cells] == 0} {
    guide_fail "no cell of u_out found for the '$guide_out' guide"
  }
  # A region of five cells (4.4 um2) kept global placement's overflow near
  # 0.6 for 1,500 iterations; a region gets at least 40 um2.
  set area [expr {max([guide_area $cells], $guide_min_area_um2 * $guide_density)}]
  set box [guide_east_box $area [guide_port_y e_*] $guide_east_aspect $guide_edge_channel_um]
  guide_region guide_u_out $box $cells
}
