# Name ECO on the final database: no bracket inside a name

# Instances and nets that OpenROAD made from a port's name
# (port_buffer_scan_in[0]5097, scan_in[0]_buffered5096) keep the brackets
# unescaped in odb. Extraction writes them escaped, and the sign-off timing
# then finds neither the buffer's pins nor its nets in the parasitics (run
# full-pass: 16 nets without parasitics, power and IR stopped). This stage
# renames them with '_' in place of each bracket. Port nets keep their bus
# names. Only names change: no cell, place or wire.
#
# Inputs come from the environment: ECO_RENAME_IN and ECO_RENAME_OUT
# (databases), ECO_RENAME_DEF and ECO_RENAME_NETLIST (the final DEF and
# netlist, written again from the renamed database).

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc plain_name {name} {
  return [string map {[ _ ] _} $name]
}

# an unescaped '[' anywhere but in a port's own net name
proc needs_plain_name {name} {
  return [regexp {(^|[^\\])\[} $name]
}

set in_odb [require_env ECO_RENAME_IN]
set out_odb [require_env ECO_RENAME_OUT]
set out_def [require_env ECO_RENAME_DEF]
set out_netlist [require_env ECO_RENAME_NETLIST]

read_db $in_odb
set block [ord::get_db_block]

set renamed_insts 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![needs_plain_name $name]} {
    continue
  }
  set new_name [plain_name $name]
  if {[$block findInst $new_name] ne "NULL"} {
    puts "FAIL rename: instance $new_name already exists"
    exit 1
  }
  $inst rename $new_name
  puts "eco_rename: instance $name -> $new_name"
  incr renamed_insts
}

set renamed_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![needs_plain_name $name]} {
    continue
  }
  if {[$block findBTerm $name] ne "NULL"} {
    continue
  }
  set new_name [plain_name $name]
  if {[$block findNet $new_name] ne "NULL"} {
    puts "FAIL rename: net $new_name already exists"
    exit 1
  }
  $net rename $new_name
  puts "eco_rename: net $name -> $new_name"
  incr renamed_nets
}
puts "eco_rename: $renamed_insts instances and $renamed_nets nets renamed"

write_db $out_odb

# the DEF and netlist as ORFS's final report writes them: routing
# obstructions out of the DEF, physical-only cells (no signal pin: taps and
# fill) out of the netlist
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
write_def $out_def
write_verilog $out_netlist -remove_cells [physical_only_masters]
puts "eco_rename: wrote $out_odb, $out_def and $out_netlist"
