# Hold ECO: delay buffers ahead of scan inputs, one corner a session

# OpenROAD's hold repair stalled on this design, with one corner loaded or
# both (runs/first-pass.rst). Scan inputs make up most of the misses: a scan
# flop's output reaches its neighbour's SI with almost no delay. Their setup
# window is a whole clock period, so a chain of buffers in front of the pin
# cannot break setup. This script puts, in front of each scan input that
# misses hold by the margin, as many buffers as the miss needs at the
# measured delay of one buffer, and legalizes them beside the flop.
#
# Other endpoints (register D pins and SRAM inputs) have a setup window of
# their own. The fast-corner session writes their misses to ECO_HOLD_RECORD;
# the slow-corner session reads that file (ECO_HOLD_GUARDED_FROM), sizes each
# chain for the larger need of the two corners, and cuts it to what the
# pin's setup slack at SS allows with ECO_HOLD_SETUP_GUARD ps to spare.
#
# Inputs come from the environment: ECO_HOLD_IN and ECO_HOLD_OUT (databases),
# ECO_HOLD_CORNER (SS or FF), ECO_HOLD_SDC (constraints), ECO_HOLD_MARGIN
# (ps), ECO_HOLD_SPEF (optional; without it the placement estimate, clock
# wires on M5), ECO_HOLD_ROUNDS (measure-and-insert rounds, default 2),
# ECO_HOLD_RECORD and ECO_HOLD_GUARDED_FROM (optional, as above) and
# ECO_HOLD_SETUP_GUARD (ps, default 30) and ECO_HOLD_SCAN_MARGIN (ps, the
# margin for scan inputs; default ECO_HOLD_MARGIN).
proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

set input_odb [require_env ECO_HOLD_IN]
set output_odb [require_env ECO_HOLD_OUT]
set corner [require_env ECO_HOLD_CORNER]
set sdc_file [require_env ECO_HOLD_SDC]
set margin [require_env ECO_HOLD_MARGIN]
set rounds 2
if {[info exists ::env(ECO_HOLD_ROUNDS)]} {
  set rounds $::env(ECO_HOLD_ROUNDS)
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set buffer_cell BUFx2_ASAP7_75t_L
# most buffers in front of one pin in one round
set chain_limit 6

# the platform's own file versions (config.mk of asap7)
foreach vt {L R SL} {
  foreach {group version extension} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz \
                                      SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${version}${extension}
  }
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_db $input_odb
set ::clock_tree_built 1
source $sdc_file

proc estimate {} {
  if {[info exists ::env(ECO_HOLD_SPEF)] && $::env(ECO_HOLD_SPEF) ne ""} {
    read_spef $::env(ECO_HOLD_SPEF)
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}

# endpoints below the margin: {iterm slack}, scan inputs or the others
# The database's objects are kept, since the timer's path ends are freed by
# later timing queries and odb escapes brackets in names where STA does not.
proc hold_misses {margin {kind scan}} {
  set misses {}
  set path_ends [find_timing_paths -path_delay min -group_path_count 200000 \
    -endpoint_path_count 1 -slack_max $margin]
  foreach path_end $path_ends {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    # A scan input fed from a port is no scan hop: its path has the port's setup budget, not a
    # period, so it goes with the other endpoints, whose chains the setup slack at SS bounds.
    # In release 1.0 twelve buffers on scan_in[7]'s first SI made the worst functional setup path.
    set start [get_property $path_end startpoint]
    set from_port [get_property $start is_port]
    set is_scan_input [expr {[get_property $pin lib_pin_name] eq "SI" && !$from_port}]
    if {$is_scan_input != ($kind eq "scan")} {
      continue
    }
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$kind ne "scan" && [string match ICG* $ref]} {
      # a clock gate's enable is checked inside the tree
      continue
    }
    lappend misses [list [sta::sta_to_db_pin $pin] [get_property $path_end slack]]
  }
  return $misses
}

# one buffer between a pin and the net that drives it, placed at the pin's instance
set eco_count 0
proc buffer_in_front {iterm} {
  global eco_count buffer_cell corner
  set block [ord::get_db_block]
  set driving_net [$iterm getNet]
  set master [[ord::get_db] findMaster $buffer_cell]
  # names carry the corner, since each corner's session adds its own
  set buffer [odb::dbInst_create $block $master eco_hold_${corner}_$eco_count]
  set delayed_net [odb::dbNet_create $block eco_hold_${corner}_net_$eco_count]
  if {$buffer eq "NULL" || $delayed_net eq "NULL"} {
    error "eco_hold: eco_hold_${corner}_$eco_count exists already"
  }
  incr eco_count
  [$buffer findITerm A] connect $driving_net
  [$buffer findITerm Y] connect $delayed_net
  $iterm disconnect
  $iterm connect $delayed_net
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# one buffer in front of the worst of the misses, to measure what a buffer adds (ps)
proc measure_buffer {misses} {
  global buffer_cell corner
  lassign [lindex [lsort -real -index 1 $misses] 0] probe_pin probe_slack
  buffer_in_front $probe_pin
  estimate
  set probe_name [[$probe_pin getInst] getName]/[[$probe_pin getMTerm] getName]
  set probe_after [get_property [get_pins $probe_name] slack_min]
  set delay [expr {$probe_after - $probe_slack}]
  puts [format "eco_hold: one %s adds %.1f ps at %s (%s)" $buffer_cell $delay $corner $probe_name]
  if {$delay < 2.0} {
    error "eco_hold: a buffer adds [format %.1f $delay] ps"
  }
  return $delay
}

estimate
# The port budgets count from clk_core's mean arrival (at_mean_arrival in the SDC), which the
# first reading took before any parasitics: release 1.0's scan_in[7] path lost 9.5 ps of hold
# to that at FF. Read again, the constraints take the reference from the estimated clock wires.
source $sdc_file
report_worst_slack -min -digits 1
report_tns -min -digits 1

# scan inputs take their own margin
# After the chains are ordered by clock leaf (flow/scan_reorder.tcl), most hops stay on one leaf
# net, where launch and capture share the whole clock path and the placement estimate errs least.
set scan_margin $margin
if {[info exists ::env(ECO_HOLD_SCAN_MARGIN)] && $::env(ECO_HOLD_SCAN_MARGIN) ne ""} {
  set scan_margin $::env(ECO_HOLD_SCAN_MARGIN)
}

# the delay of one buffer at this corner, measured on the first misses
set buffer_ps 0.0
for {set round 1} {$round <= $rounds} {incr round} {
  set misses [hold_misses $scan_margin]
  puts "eco_hold: round $round, [llength $misses] scan inputs under $scan_margin ps"
  if {[llength $misses] == 0} {
    break
  }
  if {$buffer_ps == 0.0} {
    set buffer_ps [measure_buffer $misses]
    set misses [hold_misses $scan_margin]
  }
  set added 0
  foreach miss $misses {
    lassign $miss iterm slack
    set count [expr {int(ceil(($scan_margin - $slack) / $buffer_ps))}]
    set count [expr {min(max($count, 1), $::chain_limit)}]
    for {set i 0} {$i < $count} {incr i} {
      buffer_in_front $iterm
    }
    incr added $count
  }
  puts "eco_hold: round $round, $added buffers"
  detailed_placement
  estimate
}

# database name of a pin
proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# fast corner: write the other endpoints' misses for the slow-corner session
if {[info exists ::env(ECO_HOLD_RECORD)] && $::env(ECO_HOLD_RECORD) ne ""} {
  set others [hold_misses $margin other]
  if {$buffer_ps == 0.0 && [llength $others] > 0} {
    set buffer_ps [measure_buffer $others]
    set others [hold_misses $margin other]
  }
  set record [open $::env(ECO_HOLD_RECORD) w]
  puts $record "buffer_ps $buffer_ps"
  foreach miss $others {
    lassign $miss iterm slack
    puts $record "[pin_name $iterm] $slack"
  }
  close $record
  puts "eco_hold: [llength $others] other endpoints under $margin ps written to $::env(ECO_HOLD_RECORD)"
}

# slow corner: the other endpoints, each within its setup slack
if {[info exists ::env(ECO_HOLD_GUARDED_FROM)] && $::env(ECO_HOLD_GUARDED_FROM) ne ""} {
  set guard 30
  if {[info exists ::env(ECO_HOLD_SETUP_GUARD)]} {
    set guard $::env(ECO_HOLD_SETUP_GUARD)
  }
  if {$buffer_ps == 0.0} {
    # no scan input missed here: measure on the worst other endpoint
    set others [hold_misses $margin other]
    if {[llength $others] == 0} {
      error "eco_hold: no miss at $corner to measure a buffer on"
    }
    set buffer_ps [measure_buffer $others]
  }
  # the larger need of the two corners, in buffers
  set need [dict create]
  set record [open $::env(ECO_HOLD_GUARDED_FROM) r]
  set fast_buffer_ps 0
  foreach line [split [read $record] "\n"] {
    if {$line eq ""} {
      continue
    }
    # not lassign: list parsing would drop the backslashes of odb's names
    if {![regexp {^(\S+) (\S+)$} $line -> name value]} {
      error "eco_hold: unread line in $::env(ECO_HOLD_GUARDED_FROM): $line"
    }
    if {$name eq "buffer_ps"} {
      set fast_buffer_ps $value
      continue
    }
    if {$fast_buffer_ps <= 0} {
      error "eco_hold: $::env(ECO_HOLD_GUARDED_FROM) gives no buffer delay first"
    }
    dict set need $name [expr {int(ceil(($margin - $value) / $fast_buffer_ps))}]
  }
  close $record
  foreach miss [hold_misses $margin other] {
    lassign $miss iterm slack
    set name [pin_name $iterm]
    set count [expr {int(ceil(($margin - $slack) / $buffer_ps))}]
    if {![dict exists $need $name] || [dict get $need $name] < $count} {
      dict set need $name $count
    }
  }
  set block [ord::get_db_block]
  set added 0
  set cut 0
  dict for {name count} $need {
    set slash [string last / $name]
    set instance_name [string range $name 0 [expr {$slash - 1}]]
    set terminal_name [string range $name [expr {$slash + 1}] end]
    # odb escapes the brackets of instance names; a macro's bus pin keeps its index as STA reads it
    set sta_pin [get_pins -quiet $instance_name/$terminal_name]
    if {[llength $sta_pin] != 1} {
      error "eco_hold: no single timing pin for $name"
    }
    set setup_slack [get_property $sta_pin slack_max]
    # an endpoint with no setup check takes a full chain
    if {$setup_slack > 1e6} {
      set allowed $chain_limit
    } else {
      set allowed [expr {int(floor(($setup_slack - $guard) / $buffer_ps))}]
    }
    # a port-driven scan input may take as many buffers as the two scan rounds gave it before
    set limit $chain_limit
    if {$terminal_name eq "SI"} {
      set limit [expr {$chain_limit * 2}]
      set allowed [expr {min($allowed, $limit)}]
    }
    set count [expr {min($count, $limit, max($allowed, 0))}]
    if {$count < [dict get $need $name]} {
      incr cut
    }
    set iterm [[$block findInst $instance_name] findITerm $terminal_name]
    for {set i 0} {$i < $count} {incr i} {
      buffer_in_front $iterm
    }
    incr added $count
  }
  puts "eco_hold: [dict size $need] other endpoints, $added buffers, $cut cut short by setup"
  detailed_placement
  estimate
}

global_connect
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
check_placement -verbose
write_db $output_odb
puts "eco_hold: $eco_count buffers in all, wrote $output_odb"
