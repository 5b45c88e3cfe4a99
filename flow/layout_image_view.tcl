# Placement or routed view for the layout picture

# show cells, macros and pins; wires only with ANTHEM_SHOW_WIRES=1
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
if {![info exists ::env(ANTHEM_SHOW_WIRES)] || $::env(ANTHEM_SHOW_WIRES) ne "1"} {
  gui::set_display_controls "Shape Types/Routing/*" visible false
}
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# colour the units
# With ANTHEM_MARK_CHANGES=1 the units stay uncoloured, and only the spare
# cells (flow/spares.tcl, group 4) and ECO 1's cells (property eco1_new,
# flow/eco1/common.tcl, group 1) are: at the README's 900 pixels a cell is a
# few pixels, and among coloured units the marks were not seen.
# ANTHEM_SPARES_USED names the spare cells that a metal-only ECO uses (ECO 2,
# eco/eco2_stage.mk): they take group 2, the other spares stay in group 4.
set spares_used {}
if {[info exists ::env(ANTHEM_SPARES_USED)]} {
  foreach name $::env(ANTHEM_SPARES_USED) {
    dict set spares_used $name 1
  }
}
set mark_changes [expr {[info exists ::env(ANTHEM_MARK_CHANGES)] && $::env(ANTHEM_MARK_CHANGES) eq "1"}]
if {$mark_changes} {
  set unit_groups {}
} else {
  set unit_groups {u_ffe 0 u_vit_a 1 u_vit_b 2 u_lms 3 u_hist 4 u_out 5 u_frm 6 u_pf 7}
}
set spare_count 0
set eco_count 0
set used_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {$mark_changes && [odb::dbBoolProperty_find $inst eco1_new] ne "NULL"} {
    gui::highlight_inst $name 1
    incr eco_count
    continue
  }
  if {$mark_changes && [dict exists $spares_used $name]} {
    gui::highlight_inst $name 2
    incr used_count
    continue
  }
  if {$mark_changes && [string match spare_* $name]} {
    gui::highlight_inst $name 4
    incr spare_count
    continue
  }
  set unit [lindex [split $name /] 0]
  if {[dict exists $unit_groups $unit]} {
    gui::highlight_inst $name [dict get $unit_groups $unit]
  }
}
if {$mark_changes} {
  puts "layout_image: $spare_count spare cells in group 4, $eco_count ECO 1 cells in group 1, $used_count used spares in group 2"
  if {$used_count != [dict size $spares_used]} {
    error "layout_image: [dict size $spares_used] used spares named, $used_count found"
  }
}

# about 3,000 pixels across the die, so that cells are drawn; ANTHEM_PIXELS
# sets another width
set pixels 3000.0
if {[info exists ::env(ANTHEM_PIXELS)] && $::env(ANTHEM_PIXELS) ne ""} {
  set pixels $::env(ANTHEM_PIXELS)
}
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / double($pixels)}] $::env(ANTHEM_PNG)
