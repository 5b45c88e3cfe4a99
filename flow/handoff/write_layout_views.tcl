# Abstract LEF and the netlist with supply pins, from the final database

# The abstract covers each layer the block uses (-bloat_occupied_layers);
# flow/handoff/lef_cover.py then cuts the pins out of the cover. The netlist
# with supply pins leaves out the physical-only cells (taps and fill), as the
# final netlist does.
# Inputs come from the environment: HANDOFF_ODB, HANDOFF_LEF_COVER (abstract
# to write) and HANDOFF_NETLIST_PG (netlist to write).

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

# masters without a signal pin: taps, fill and decaps
proc physical_only_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins == 0} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}

set odb_file [require_env HANDOFF_ODB]
set lef_file [require_env HANDOFF_LEF_COVER]
set netlist_file [require_env HANDOFF_NETLIST_PG]

read_db $odb_file
puts "write_layout_views: database loaded"

write_abstract_lef -bloat_occupied_layers $lef_file
puts "write_layout_views: wrote $lef_file"

write_verilog -include_pwr_gnd -remove_cells [physical_only_masters] $netlist_file
puts "write_layout_views: wrote $netlist_file"
