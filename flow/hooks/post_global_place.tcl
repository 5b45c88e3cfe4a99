# Post-global-placement hook

# spare cells for metal-only ECOs
# Inserted ahead of the stitch, so that the spare flops join the scan chains,
# and ahead of the port buffers, so that their SE pins share the scan_en
# port's buffer (flow/spares.tcl; plan in the microarchitecture).
source [file join [file dirname [file dirname [file normalize [info script]]]] spares.tcl]

# stitch the scan chains
# Stitching comes first, so that the scan_in ports have their loads when the
# ports are buffered below. The script sits beside the hooks' folder.
source [file join [file dirname [file dirname [file normalize [info script]]]] scan_stitch.tcl]

# estimate the parasitics again
# The stitch edits the netlist in odb, and insert_buffer below stopped with
# EST-0104 (inconsistent parasitics state) until the estimate was redone.
estimate_parasitics -placement

# a port's name without brackets, for the names of its buffer and net
# A bracket inside an instance name (port_buffer_scan_in[0]5097) is read back
# from SPEF as a bus index, so those nets lost their parasitics at sign-off
# (run full-pass).
proc plain_name {name} {
  return [string map {[ _ ] _} $name]
}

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
  insert_buffer -load_pins $load_pins -buffer_cell BUFx2_ASAP7_75t_L -location $location \
    -buffer_name "port_buffer_[plain_name [$port getName]]_" -net_name "[plain_name [$port getName]]_buffered_"
  incr buffered
}
puts "post_global_place: $buffered input ports buffered"

# buffer the outputs that the scan insertion added
# scan_out is an AND of the last flop with scan_en (flow/scan_stitch.tcl),
# added after the floorplan's buffer_ports; every output needs a buffer.
set buffered 0
foreach port [$block getBTerms] {
  if {[$port getIoType] != "OUTPUT"} {
    continue
  }
  set driver_master ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_master [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[regexp {^BUF} $driver_master]} {
    continue
  }
  set box [$port getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  insert_buffer -load_pins [get_ports [$port getName]] -buffer_cell BUFx2_ASAP7_75t_L -location $location \
    -buffer_name "port_buffer_[plain_name [$port getName]]_" -net_name "[plain_name [$port getName]]_unbuffered_"
  incr buffered
}
puts "post_global_place: $buffered output ports buffered"
