# ECO 1 step 1, edit: the patched netlist's changed cones into the routed database

# Reads the plan of eco/netlist_diff.py (plan.tcl): new gates with their
# connections, new flops (as their SDFH twins), and the registers whose D
# takes a new net. Then removes the gates that nothing reads any more, and
# checks that the removed set is the plan's. New cells stay unplaced: the
# place step puts them on free sites. A new flop's SI takes its own D net and
# its CLK stays open until the scan and clock steps.
#
# Inputs: ECO1_IN, ECO1_OUT, ECO1_PLAN_TCL, ECO1_RECORD.

source [file join [file dirname [info script]] common.tcl]

set input_odb [eco_require_env ECO1_IN]
set output_odb [eco_require_env ECO1_OUT]
set plan_file [eco_require_env ECO1_PLAN_TCL]
set record_file [eco_require_env ECO1_RECORD]

read_db $input_odb
set db [ord::get_db]
set block [ord::get_db_block]
source $plan_file

# the scan enable: the net on SE of the flops that the new flops' clock gate drives
proc scan_enable_net_of_gate {gate_name} {
  set gate [eco_find_inst $gate_name]
  if {$gate eq "NULL"} {
    error "edit: no clock gate $gate_name"
  }
  foreach leaf [eco_tree_leaves $gate] {
    foreach iterm [[lindex $leaf 1] getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        return [[$inst findITerm SE] getNet]
      }
    }
  }
  error "edit: no scan flop below $gate_name"
}

# tie cells made for constant inputs, one a unit and value
set tie_nets [dict create]
proc tie_net {unit value} {
  global tie_nets block db
  if {[dict exists $tie_nets $unit,$value]} {
    return [dict get $tie_nets $unit,$value]
  }
  set master_name [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
  set pin [expr {$value ? "H" : "L"}]
  set prefix [expr {$unit eq "" ? "" : "$unit/"}]
  set inst [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}eco1_tie_$value"]
  eco_mark_new $inst
  set net [odb::dbNet_create $block "${prefix}eco1_tie_${value}_net"]
  [$inst findITerm $pin] connect $net
  dict set tie_nets $unit,$value $net
  return $net
}

# the database net of a plan reference
proc reference_net {reference unit} {
  global block
  lassign $reference kind name
  switch $kind {
    net {
      set net [eco_find_net $name]
      if {$net eq "NULL"} {
        error "edit: no net $name in the database"
      }
      return $net
    }
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    tie {
      return [tie_net $unit $name]
    }
  }
  error "edit: unknown reference $reference"
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "edit: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
  eco_touch_net $net
}

# new gates
set added_gates 0
foreach cell $eco_plan_cells {
  lassign $cell name master_name output pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "edit: no master $master_name"
  }
  if {[eco_find_inst $name] ne "NULL"} {
    error "edit: instance $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  eco_mark_new $inst
  set unit [lindex [split $name /] 0]
  foreach {pin reference} $pins {
    connect_pin $inst $pin [reference_net $reference $unit]
  }
  incr added_gates
}

# new flops as scan flops: SI on their own D until the scan step, SE on the scan enable
set added_flops 0
foreach flop $eco_plan_flops {
  lassign $flop name master_name pins gate_name near_x near_y
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "edit: no master $master_name"
  }
  if {[eco_find_inst $name] ne "NULL"} {
    error "edit: instance $name exists already"
  }
  set inst [odb::dbInst_create $block $master [eco_escaped $name]]
  eco_mark_new $inst
  set unit [lindex [split $name /] 0]
  foreach {pin reference} $pins {
    connect_pin $inst $pin [reference_net $reference $unit]
  }
  connect_pin $inst SI [[$inst findITerm D] getNet]
  connect_pin $inst SE [scan_enable_net_of_gate $gate_name]
  incr added_flops
}

# registers that take a new D
set sweep_nets {}
foreach rewire $eco_plan_rewires {
  lassign $rewire name pin reference
  set inst [eco_find_inst $name]
  if {$inst eq "NULL"} {
    error "edit: no register $name"
  }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  set new_net [reference_net $reference [lindex [split $name /] 0]]
  if {$old_net eq $new_net} {
    continue
  }
  $iterm disconnect
  $iterm connect $new_net
  eco_touch_net $old_net
  eco_touch_net $new_net
  lappend sweep_nets $old_net
}

# remove the gates that nothing reads any more
# A gate goes when none of its outputs has a load; its inputs' nets are
# then looked at in turn. Registers, clock gates, macros, ties of the start
# and physical cells stay.
proc net_has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set destroyed_nets 0
while {[llength $sweep_nets] > 0} {
  set net [lindex $sweep_nets 0]
  set sweep_nets [lrange $sweep_nets 1 end]
  if {[net_has_loads $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [eco_is_new $driver]} {
    continue
  }
  set master_name [[$driver getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|fakeram|TAP|FILL|DECAP)} $master_name]} {
    continue
  }
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_has_loads [$iterm getNet]]} {
      set busy 1
    }
  }
  if {$busy} {
    continue
  }
  set input_nets {}
  set output_nets {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend input_nets $pin_net
    } elseif {[$iterm isOutputSignal]} {
      lappend output_nets $pin_net
    }
  }
  lappend removed [eco_plain [$driver getName]]
  odb::dbInst_destroy $driver
  foreach output_net $output_nets {
    if {[llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
      odb::dbNet_destroy $output_net
      incr destroyed_nets
    }
  }
  foreach input_net $input_nets {
    eco_touch_net $input_net
    lappend sweep_nets $input_net
  }
}
set removed [lsort $removed]
set planned [lsort $eco_plan_removed]
if {$removed ne $planned} {
  puts "edit: removed [llength $removed] gates: $removed"
  puts "edit: the plan lists [llength $planned]: $planned"
  error "edit: the gates removed differ from the plan's"
}
puts "edit: $added_gates gates and $added_flops flops added, [llength $eco_plan_rewires] registers rewired, [llength $removed] gates and $destroyed_nets nets removed"

# power pins of the new cells
global_connect

eco_write_record $record_file [list \
  "gates_added $added_gates" \
  "flops_added $added_flops" \
  "registers_rewired [llength $eco_plan_rewires]" \
  "gates_removed [llength $removed]" \
  "removed [join $removed { }]"]

write_db $output_odb
puts "edit: wrote $output_odb"
