# Hold ECO: delay buffers ahead of scan inputs, one corner a session

# OpenROAD's hold repair stalled on this design, with one corner loaded or
# both (runs/first-pass.rst). Scan inputs make up most of the misses: a scan
# flop's output reaches its neighbour's SI with almost no delay. Their setup
# window is a whole clock period, so a chain of buffers in front of the pin
# cannot break setup. This script puts, in front of each scan input that
# misses hold by the margin, as many buffers as the miss needs at the
# measured delay of one buffer, and legalizes them beside the flop.
#
# Inputs come from the environment: ECO_HOLD_IN and ECO_HOLD_OUT (databases),
# ECO_HOLD_CORNER (SS or FF), ECO_HOLD_SDC (constraints), ECO_HOLD_MARGIN
# (ps), ECO_HOLD_SPEF (optional; without it the placement estimate, clock
# wires on M5), ECO_HOLD_ROUNDS (measure-and-insert rounds, default 2).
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

# scan inputs below the margin: {iterm slack}
# The database's objects are kept, since the timer's path ends are freed by
# later timing queries and odb escapes brackets in names where STA does not.
proc scan_input_misses {margin} {
  set misses {}
  set path_ends [find_timing_paths -path_delay min -group_path_count 200000 \
    -endpoint_path_count 1 -slack_max $margin]
  foreach path_end $path_ends {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    if {[get_property $pin lib_pin_name] ne "SI"} {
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

estimate
report_worst_slack -min -digits 1
report_tns -min -digits 1

# the delay of one buffer at this corner, measured in round one
set buffer_ps 0.0
for {set round 1} {$round <= $rounds} {incr round} {
  set misses [scan_input_misses $margin]
  puts "eco_hold: round $round, [llength $misses] scan inputs under $margin ps"
  if {[llength $misses] == 0} {
    break
  }
  if {$round == 1} {
    # one buffer in front of the worst pin, to measure what a buffer adds
    lassign [lindex [lsort -real -index 1 $misses] 0] probe_pin probe_slack
    buffer_in_front $probe_pin
    estimate
    set probe_name [[$probe_pin getInst] getName]/[[$probe_pin getMTerm] getName]
    set probe_after [get_property [get_pins $probe_name] slack_min]
    set buffer_ps [expr {$probe_after - $probe_slack}]
    puts [format "eco_hold: one %s adds %.1f ps at %s (%s)" $buffer_cell $buffer_ps $corner $probe_name]
    if {$buffer_ps < 2.0} {
      error "eco_hold: a buffer adds [format %.1f $buffer_ps] ps"
    }
    set misses [scan_input_misses $margin]
  }
  set added 0
  foreach miss $misses {
    lassign $miss iterm slack
    set count [expr {int(ceil(($margin - $slack) / $buffer_ps))}]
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

global_connect
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
check_placement -verbose
write_db $output_odb
puts "eco_hold: $eco_count buffers in all, wrote $output_odb"
