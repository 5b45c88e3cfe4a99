# ECO 1, final: the final database, DEF and netlist

# As ORFS's final report and flow/eco_rename.tcl write them: routing
# obstructions out of the DEF, physical-only cells (no signal pin: taps and
# fill) out of the netlist. The stage checks before that no name carries an
# unescaped bracket (flow/eco_rename.tcl gives the reason).
#
# Inputs: ECO1_IN, ECO1_OUT (database), ECO1_DEF, ECO1_NETLIST.

source [file join [file dirname [info script]] common.tcl]

set input_odb [eco_require_env ECO1_IN]
set output_odb [eco_require_env ECO1_OUT]
set def_file [eco_require_env ECO1_DEF]
set netlist_file [eco_require_env ECO1_NETLIST]

read_db $input_odb
set block [ord::get_db_block]

# no unescaped bracket outside a port's own net
set bad {}
foreach inst [$block getInsts] {
  if {[regexp {(^|[^\\])\[} [$inst getName]]} {
    lappend bad [$inst getName]
  }
}
foreach net [$block getNets] {
  if {[regexp {(^|[^\\])\[} [$net getName]] && [$block findBTerm [$net getName]] eq "NULL"} {
    lappend bad [$net getName]
  }
}
if {[llength $bad] > 0} {
  error "final: [llength $bad] names with an unescaped bracket, among them [lrange $bad 0 4]"
}

write_db $output_odb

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
source $::env(FLOW_HOME)/scripts/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $def_file
write_verilog $netlist_file -remove_cells [physical_only_masters]
puts "final: wrote $output_odb, $def_file and $netlist_file"
