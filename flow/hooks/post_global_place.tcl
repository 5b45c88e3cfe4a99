# Post-global-placement hook

# stitch the scan chains
# Stitching comes first, so that the scan_in ports have their loads when the
# ports are buffered below. The script sits beside the hooks' folder.
source [file join [file dirname [file dirname [file normalize [info script]]]] scan_stitch.tcl]

# estimate the parasitics again
# The stitch edits the netlist in odb, and insert_buffer below stopped with
# EST-0104 (inconsistent parasitics state) until the estimate was redone.
estimate_parasitics -placement

# buffer the ports that buffer_ports skipped
# buffer_ports leaves out inputs under case analysis (test_mode, scan_en),
# and every port that switches in some mode needs its own buffer.
# insert_buffer -net crashed on a port's net here, so the loads are named.
set block [ord::get_db_block]
set buffered 0
foreach port [$block getBTerms] {
  if {[$port getIoType] != "INPUT"} {
    continue
  }
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1} {
    set load_inst [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$load_inst getMaster] getName]]} {
      continue
    }
  }

  set load_pins {}
  foreach load $loads {
    lappend load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
  }
  set box [$port getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set port_name [$port getName]
  insert_buffer -load_pins $load_pins -buffer_cell BUFx2_ASAP7_75t_L -location $location \
    -buffer_name "port_buffer_$port_name" -net_name "${port_name}_buffered"
  incr buffered
}
puts "post_global_place: $buffered input ports buffered"
