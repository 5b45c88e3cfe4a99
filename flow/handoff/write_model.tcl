# Liberty timing model of the final database at one corner

# write_timing_model sets the SDC's port delays, loads and derates aside and
# writes setup and hold at the inputs, clock-to-output at the outputs and the
# insertion at the clock pin. This script writes one of two models, which
# flow/handoff/merge_model.py joins:
#   nominal: from the corner's libraries and parasitics as they are;
#   derated: from the derated copies of flow/handoff/derate_libs.py (-max late,
#     -min early) and parasitics whose resistance carries the net derates, with
#     each divided clock's extra setup uncertainty taken off its early arrival
#     at the clock's root, since the model times every register from clk_core.
# Inputs come from the environment: HANDOFF_KIND (nominal or derated),
# HANDOFF_LIBS (nominal), HANDOFF_LIBS_LATE, HANDOFF_LIBS_EARLY,
# HANDOFF_SPEF_LATE, HANDOFF_SPEF_EARLY and HANDOFF_FOLDS (derated),
# HANDOFF_ODB, HANDOFF_SPEF (nominal), HANDOFF_SDC (flow/handoff/write_sdc.py
# --writer), HANDOFF_LIB_NAME and HANDOFF_OUT.

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc elapsed {} {
  return "[expr {[clock seconds] - $::start_time}] s"
}

set start_time [clock seconds]
set kind [require_env HANDOFF_KIND]
set odb_file [require_env HANDOFF_ODB]
set sdc_file [require_env HANDOFF_SDC]
set lib_name [require_env HANDOFF_LIB_NAME]
set out_file [require_env HANDOFF_OUT]

# libraries and database
if {$kind eq "nominal"} {
  foreach liberty_file [require_env HANDOFF_LIBS] {
    read_liberty $liberty_file
  }
} elseif {$kind eq "derated"} {
  foreach liberty_file [require_env HANDOFF_LIBS_LATE] {
    read_liberty -max $liberty_file
  }
  foreach liberty_file [require_env HANDOFF_LIBS_EARLY] {
    read_liberty -min $liberty_file
  }
} else {
  puts "FAIL setup: HANDOFF_KIND is $kind, not nominal or derated"
  exit 1
}
read_db $odb_file
puts "write_model: $kind: database loaded ([elapsed])"

# parasitics
if {$kind eq "nominal"} {
  read_spef [require_env HANDOFF_SPEF]
} else {
  read_spef -max [require_env HANDOFF_SPEF_LATE]
  read_spef -min [require_env HANDOFF_SPEF_EARLY]
}
puts "write_model: parasitics read ([elapsed])"

# the writer's constraints, with every clock propagated
source $sdc_file
set_propagated_clock [all_clocks]
puts "write_model: constraints read ([elapsed])"

# divided clocks: their extra setup uncertainty, off the early arrival at the root
if {$kind eq "derated"} {
  set folds [open [require_env HANDOFF_FOLDS]]
  foreach line [split [read $folds] "\n"] {
    if {[llength $line] != 2} {
      continue
    }
    lassign $line root_name extra
    set root [get_pins -quiet $root_name]
    if {$root eq ""} {
      puts "FAIL fold: root pin $root_name not found"
      exit 1
    }
    set edges {}
    foreach edge [lindex [get_timing_edges -to $root] 0] {
      if {[sta::Edge_role $edge] eq "combinational"} {
        lappend edges $edge
      }
    }
    if {![llength $edges]} {
      puts "FAIL fold: no timing arc into $root_name"
      exit 1
    }
    foreach edge $edges {
      set from [sta::Edge_from_pin $edge]
      foreach transition {rise fall} {
        set early [sta::edge_property $edge delay_min_$transition]
        set_assigned_delay -cell -from $from -to $root -$transition -min [expr {$early - $extra}]
        puts "write_model: [get_full_name $from] -> $root_name $transition early [format %.3f $early] -> [format %.3f [expr {$early - $extra}]] ps"
      }
    }
  }
  close $folds
}

write_timing_model -library_name $lib_name -cell_name [[ord::get_db_block] getName] $out_file
puts "write_model: wrote $out_file ([elapsed])"
