# Hold buffers by the kind of endpoint they delay

# Each hold buffer (eco_hold_*, eco_route_hold_*) is followed through its chain
# to the pin that the chain ends at, and counted by that pin's kind: scan input
# (SI), register data input (D), SRAM input, clock gate enable, or other.
# Input: HOLD_CLASSES_ODB (database).

if {![info exists ::env(HOLD_CLASSES_ODB)] || $::env(HOLD_CLASSES_ODB) eq ""} {
  puts "FAIL setup: HOLD_CLASSES_ODB is not set"
  exit 1
}
read_db $::env(HOLD_CLASSES_ODB)
set block [ord::get_db_block]

proc is_hold_buffer {instance} {
  return [regexp {^eco_(route_)?hold_} [$instance getName]]
}

# whether the chain that holds a buffer starts at a port (through buffers only)
proc chain_starts_at_port {buffer} {
  set net [[$buffer findITerm A] getNet]
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    # back through hold buffers and the port's input buffer
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

# the kind of the pin at the end of a hold buffer's chain: a scan input fed from a port
# (scan_port) or from a flop (scan), a register's D, an SRAM input, a clock gate, or other
proc chain_end_kind {buffer} {
  set net [[$buffer findITerm Y] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return other
    }
    set load [lindex $loads 0]
    set instance [$load getInst]
    if {[is_hold_buffer $instance]} {
      set net [[$instance findITerm Y] getNet]
      continue
    }
    set pin [[$load getMTerm] getName]
    set master [$instance getMaster]
    if {[$master isBlock]} {
      return sram
    } elseif {[string match ICG* [$master getName]]} {
      return gate
    } elseif {$pin eq "SI"} {
      if {[chain_starts_at_port $buffer]} {
        return scan_port
      }
      return scan
    } elseif {$pin eq "D"} {
      return data
    }
    return other
  }
}

set counts [dict create scan_port 0 scan 0 data 0 sram 0 gate 0 other 0]
set total 0
foreach instance [$block getInsts] {
  if {![is_hold_buffer $instance]} {
    continue
  }
  dict incr counts [chain_end_kind $instance]
  incr total
}
puts "hold buffers: $total"
dict for {kind count} $counts {
  puts [format "  %-9s %6d" $kind $count]
}
if {[dict get $counts other] > 0} {
  puts "hold_buffer_classes: [dict get $counts other] buffers end at no single known pin"
}
