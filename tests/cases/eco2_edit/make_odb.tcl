# tests/test_eco2_edit.py: a database of a small layout netlist, for the ECO 2
# steps that read one (flow/eco2/edit.tcl, flow/eco2/setup_through.tcl).
# Reads the kit's technology and cell LEF (RVT and LVT, for the spare flops'
# SDFHx1_ASAP7_75t_L), links CASE_VERILOG, marks the spare gates, tie cells
# and tie nets dont_touch as flow/spares.tcl does (spare flops stay free) and
# writes CASE_ODB. The cells keep no place: the edit changes connections
# only, and the setup report times the nets without parasitics of their
# own. Written by hand.

foreach name {FLOW_HOME CASE_VERILOG CASE_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog $::env(CASE_VERILOG)
link_design top
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z0-9]+)_i\d\d_\d+$} [$inst getName] -> kind] && ![string match dff* $kind]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_tie_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
write_db $::env(CASE_ODB)
puts "make_odb: wrote $::env(CASE_ODB)"
