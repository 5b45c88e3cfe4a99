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
set unit_groups {u_ffe 0 u_vit_a 1 u_vit_b 2 u_lms 3 u_hist 4 u_out 5 u_frm 6 u_pf 7}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set unit [lindex [split $name /] 0]
  if {[dict exists $unit_groups $unit]} {
    gui::highlight_inst $name [dict get $unit_groups $unit]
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
