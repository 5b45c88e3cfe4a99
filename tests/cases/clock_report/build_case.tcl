# Places a clock case netlist of tests/cases/clock_report/make_netlist.py and writes its database

# Inputs come from the environment: CASE_NETLIST, CASE_ODB. The kit's LEFs are
# read from $FLOW_HOME at run time. The cells stand in rows of a 20 um core in
# netlist order, so that wires are short and the chains' cells set the
# clock arrivals; the ports are spread over the die's edges.

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog [require_env CASE_NETLIST]
link_design clock_case

# read_verilog keeps the escaped slashes of a flat name; the design's
# database, flattened from its hierarchy, holds them bare, and the report
# finds its root gates by those names
set block [ord::get_db_block]
foreach instance [$block getInsts] {
  $instance rename [string map {\\/ /} [$instance getName]]
}
foreach net [$block getNets] {
  $net rename [string map {\\/ /} [$net getName]]
}

initialize_floorplan -die_area {0 0 22 22} -core_area {1.08 1.08 20.952 20.952} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# cells side by side on the rows, 1 um apart
set rows [$block getRows]
set row_index 0
set row [lindex $rows $row_index]
set x [[$row getBBox] xMin]
set gap [ord::microns_to_dbu 1.0]
foreach instance [$block getInsts] {
  set width [[$instance getMaster] getWidth]
  if {$x + $width > [[$row getBBox] xMax]} {
    incr row_index
    if {$row_index >= [llength $rows]} {
      puts "FAIL placement: the cells do not fit in the rows"
      exit 1
    }
    set row [lindex $rows $row_index]
    set x [[$row getBBox] xMin]
  }
  $instance setOrient [$row getOrient]
  $instance setLocation $x [[$row getBBox] yMin]
  $instance setPlacementStatus PLACED
  set x [expr {$x + $width + $gap}]
}
# snap to the site grid
set site_width [[$row getSite] getWidth]
foreach instance [$block getInsts] {
  lassign [$instance getLocation] ix iy
  $instance setLocation [expr {($ix / $site_width) * $site_width}] $iy
}
puts "build_case: [llength [$block getInsts]] cells placed on [expr {$row_index + 1}] rows"
write_db [require_env CASE_ODB]
