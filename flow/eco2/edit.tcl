# ECO 2 step 1, edit: the spare assignment by metal, on ECO 1's final database

# Reads the assignment of eco/spare_assign.py (Tcl lists) and changes only
# connections: no cell is created, removed, moved or resized, and fill
# stays. Each used spare flop's D leaves its tie net for its new D net; its
# QN net (a scan chain link) stays and the ECO's gates read it. Each used
# spare gate's inputs leave their tie nets for their nets and its output
# takes its net. The rewired registers' D pins take their new nets. Each
# gate that nothing reads any more gets its inputs on a tie net and its
# outputs cut; a net left without pins goes. Every net whose pins change is
# marked eco1_touched (flow/eco1/common.tcl) for the route step. The net
# check then fails the edit, before any database is written, on a touched
# net with loads and no driver or with several drivers (design review
# E2R-11; tests/test_eco2_edit.py shows it failing on bad copies of an
# assignment).
#
# odb refuses to connect or disconnect a pin of a dont_touch cell or net:
# the step clears dont_touch on the cells and nets it changes and sets it
# again on every cell it changed, so that no later repair resizes them. The
# route step does the same for the nets it makes anew.
#
# Inputs: ECO2_IN, ECO2_OUT, ECO2_ASSIGN_TCL, ECO2_RECORD.

source [file join [file dirname [info script]] .. eco1 common.tcl]

set input_odb [eco_require_env ECO2_IN]
set output_odb [eco_require_env ECO2_OUT]
set assign_file [eco_require_env ECO2_ASSIGN_TCL]
set record_file [eco_require_env ECO2_RECORD]

read_db $input_odb
set block [ord::get_db_block]
source $assign_file

set start_insts [llength [$block getInsts]]

proc find_inst_or_fail {name} {
  set inst [eco_find_inst $name]
  if {$inst eq "NULL"} {
    error "edit: no instance $name"
  }
  return $inst
}

proc release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
  }
}

# the database net of an assignment reference
proc reference_net {reference} {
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
    qn {
      set net [[find_inst_or_fail $name] findITerm QN]
      if {[$net getNet] eq "NULL"} {
        error "edit: spare flop $name has no QN net"
      }
      return [$net getNet]
    }
  }
  error "edit: unknown reference $reference"
}

# one pin onto a net: the old net (if any) and the new one are touched
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "edit: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old eq $net} {
    return 0
  }
  release $inst
  if {$old ne "NULL"} {
    release $old
    $iterm disconnect
    eco_touch_net $old
  }
  release $net
  $iterm connect $net
  eco_touch_net $net
  return 1
}

set changed_insts {}
set moved_pins 0

# spare flops: D onto its new net
foreach flop $eco_spare_flops {
  lassign $flop spare register reference
  set inst [find_inst_or_fail $spare]
  if {[lindex $reference 0] ne "tie"} {
    incr moved_pins [move_pin $inst D [reference_net $reference]]
  }
  lappend changed_insts $inst
}

# spare gates: inputs off their tie nets, output onto its net
foreach gate $eco_spare_gates {
  lassign $gate spare pins
  set inst [find_inst_or_fail $spare]
  foreach {pin reference} $pins {
    if {[lindex $reference 0] eq "tie"} {
      continue
    }
    incr moved_pins [move_pin $inst $pin [reference_net $reference]]
  }
  lappend changed_insts $inst
}

# registers whose D takes a new net
foreach rewire $eco_spare_rewires {
  lassign $rewire name pin reference
  set inst [find_inst_or_fail $name]
  incr moved_pins [move_pin $inst $pin [reference_net $reference]]
  lappend changed_insts $inst
}

# gates that nothing reads any more: inputs tied, outputs cut
set destroyed_nets 0
foreach gate $eco_spare_dead {
  lassign $gate name tie_name
  set inst [find_inst_or_fail $name]
  release $inst
  set tie ""
  if {$tie_name ne ""} {
    set tie [eco_find_net $tie_name]
    if {$tie eq "NULL"} {
      error "edit: no tie net $tie_name"
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr moved_pins [move_pin $inst [[$iterm getMTerm] getName] $tie]
    } elseif {[$iterm isOutputSignal]} {
      release $net
      $iterm disconnect
      incr moved_pins
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr destroyed_nets
      } else {
        eco_touch_net $net
      }
    }
  }
  lappend changed_insts $inst
}

# the tied-off gates carry the property eco_tied_spare, so that a later ECO
# finds them by query beside the spare_* cells
foreach gate $eco_spare_dead {
  set inst [find_inst_or_fail [lindex $gate 0]]
  if {[odb::dbBoolProperty_find $inst eco_tied_spare] eq "NULL"} {
    odb::dbBoolProperty_create $inst eco_tied_spare 1
  }
}

# nets left without a pin go (a tied-off gate's output net whose readers
# were tied-off gates too)
foreach net [eco_touched_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    release $net
    odb::dbNet_destroy $net
    incr destroyed_nets
  }
}

# the net check: no touched net may be left with loads and no driver, or
# with more than one driver. An input port drives its net; an output port is
# a load. The check runs before the database is written, so a failing edit
# leaves no database behind.
set undriven {}
set overdriven {}
foreach net [eco_touched_nets] {
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers "[eco_plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers "port [$bterm getName]"
    } else {
      incr loads
    }
  }
  if {[llength $drivers] == 0 && $loads > 0} {
    lappend undriven "[eco_plain [$net getName]] ($loads loads)"
  } elseif {[llength $drivers] > 1} {
    lappend overdriven "[eco_plain [$net getName]] ([join $drivers {, }])"
  }
}
if {[llength $undriven] > 0 || [llength $overdriven] > 0} {
  puts "edit: FAIL net check: [llength $undriven] nets with loads and no driver, [llength $overdriven] nets with several drivers"
  foreach line $undriven {
    puts "edit: FAIL no driver: $line"
  }
  foreach line $overdriven {
    puts "edit: FAIL several drivers: $line"
  }
  error "edit: [llength $undriven] nets with loads and no driver, [llength $overdriven] with several drivers; no database written"
}

# every changed cell dont_touch again, so that no repair sizes or removes it,
# and every spare tie net, as flow/spares.tcl made them
foreach inst [lsort -unique $changed_insts] {
  $inst setDoNotTouch 1
}
set tie_nets 0
foreach net [$block getNets] {
  if {[string match spare_tie_* [$net getName]]} {
    $net setDoNotTouch 1
    incr tie_nets
  }
}
# the tied-off gates and the tie nets their inputs joined: dont_touch, so
# that no later repair removes or resizes them before the next ECO
set tied_held 0
set tied_tie_nets {}
foreach gate $eco_spare_dead {
  lassign $gate name tie_name
  set inst [find_inst_or_fail $name]
  if {![$inst isDoNotTouch]} {
    error "edit: tied-off gate $name is not dont_touch"
  }
  incr tied_held
  if {$tie_name ne ""} {
    set tie [eco_find_net $tie_name]
    if {![$tie isDoNotTouch]} {
      error "edit: tie net $tie_name of tied-off gate $name is not dont_touch"
    }
    lappend tied_tie_nets $tie_name
  }
}
set tied_tie_nets [lsort -unique $tied_tie_nets]

if {[llength [$block getInsts]] != $start_insts} {
  error "edit: the instance count changed from $start_insts to [llength [$block getInsts]]"
}

set touched [eco_touched_nets]
puts "edit: $tie_nets spare tie nets dont_touch; $tied_held tied-off gates and their [llength $tied_tie_nets] tie nets among them"
puts "edit: net check: every touched net with loads has one driver"
puts "edit: [llength $eco_spare_flops] spare flops and [llength $eco_spare_gates] spare gates connected, [llength $eco_spare_rewires] registers rewired, [llength $eco_spare_dead] gates tied off; $moved_pins pins moved, [llength $touched] nets touched, $destroyed_nets nets removed"

eco_write_record $record_file [list \
  "spare_flops [llength $eco_spare_flops]" \
  "spare_gates [llength $eco_spare_gates]" \
  "registers_rewired [llength $eco_spare_rewires]" \
  "gates_tied_off [llength $eco_spare_dead]" \
  "pins_moved $moved_pins" \
  "nets_touched [llength $touched]" \
  "nets_removed $destroyed_nets" \
  "tied_off_dont_touch $tied_held" \
  "tied_off_tie_nets_dont_touch [llength $tied_tie_nets]" \
  "nets_without_driver 0"]

write_db $output_odb
puts "edit: wrote $output_odb"
