# ECO 1 step 6, repair: hold and slew buffers from the measured records, then routing

# The records come from flow/eco_route_hold.tcl's measure sessions on this
# round's extracted database, in func and shift mode at FF and SS (one mode
# and corner a session). The buffers follow flow/eco_route_hold.tcl's repair:
# in front of each listed pin as many BUFx2 as the larger need of the two
# corners asks, cut to what the pin's setup slack at SS allows, at most six;
# a BUFx12f beside each driver whose net is over the slew limit, where the
# driver's setup slack allows. Unlike that script, which works on the
# database before fill, the ECO's database is filled: each buffer goes on
# the free sites nearest its pin (fill there taken out), every start cell
# stays LOCKED around detailed_placement, and only the touched nets are
# routed again.
#
# Inputs: ECO1_IN, ECO1_OUT, ECO1_RECORD, ECO1_ROUND, ECO1_MARGIN (ps),
# ECO1_HOLD_RECORDS (corner file pairs), ECO1_SLEW_RECORDS (files),
# ECO1_ROUTE_EXTRA (optional).

source [file join [file dirname [info script]] common.tcl]

set input_odb [eco_require_env ECO1_IN]
set output_odb [eco_require_env ECO1_OUT]
set record_file [eco_require_env ECO1_RECORD]
set round [eco_require_env ECO1_ROUND]
set margin [eco_require_env ECO1_MARGIN]
set hold_records [eco_require_env ECO1_HOLD_RECORDS]
set slew_records {}
if {[info exists ::env(ECO1_SLEW_RECORDS)]} {
  set slew_records $::env(ECO1_SLEW_RECORDS)
}

# flow/eco_route_hold.tcl's figures
set buffer_cell BUFx2_ASAP7_75t_L
set chain_limit 6
set slew_buffer_cell BUFx12f_ASAP7_75t_L
set slew_buffer_ps 20.0
set guard 30
set buffer_ps [dict create FF 9.5 SS 18.4]

# the larger need of the two corners, and the setup slack at SS
set need [dict create]
set setup_ss [dict create]
foreach {corner file_name} $hold_records {
  set handle [open $file_name r]
  foreach line [split [read $handle] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(\S+) (\S+) (\S+)$} $line -> name hold_slack setup_slack]} {
      error "repair: unread line in $file_name: $line"
    }
    set count [expr {int(ceil(($margin - $hold_slack) / [dict get $buffer_ps $corner]))}]
    if {![dict exists $need $name] || [dict get $need $name] < $count} {
      dict set need $name $count
    }
    if {$corner eq "SS" && (![dict exists $setup_ss $name] || [dict get $setup_ss $name] > $setup_slack)} {
      dict set setup_ss $name $setup_slack
    }
  }
  close $handle
}
puts "repair: round $round, [dict size $need] endpoints under $margin ps"

read_db $input_odb
set db [ord::get_db]
set block [ord::get_db_block]
set places_before [eco_start_places]
set rows [eco_rows]
lassign [eco_row_occupancy $rows] taken fill
set fill_removed {}

proc split_name {name} {
  set slash [string last / $name]
  return [list [string range $name 0 [expr {$slash - 1}]] [string range $name [expr {$slash + 1}] end]]
}

# slew: a buffer beside the driver takes over all the net's loads
set slew_master [$db findMaster $slew_buffer_cell]
set slew_added 0
set slew_skipped 0
foreach file_name $slew_records {
  set handle [open $file_name r]
  foreach line [split [read $handle] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(\S+) (\S+) (\S+)$} $line -> driver_name slew setup_slack]} {
      error "repair: unread line in $file_name: $line"
    }
    if {$setup_slack < 1e6 && $setup_slack - $slew_buffer_ps < $guard} {
      puts "repair: slew $slew at $driver_name not repaired, setup slack $setup_slack ps at SS"
      incr slew_skipped
      continue
    }
    lassign [split_name $driver_name] instance_name pin_name
    set driver [$block findInst $instance_name]
    if {$driver eq "NULL"} {
      error "repair: no instance for $driver_name"
    }
    set driving_net [[$driver findITerm $pin_name] getNet]
    set buffer [odb::dbInst_create $block $slew_master eco1_slew_r${round}_$slew_added]
    eco_mark_new $buffer
    set buffered_net [odb::dbNet_create $block eco1_slew_r${round}_net_$slew_added]
    foreach load [$driving_net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $buffered_net
      }
    }
    [$buffer findITerm A] connect $driving_net
    [$buffer findITerm Y] connect $buffered_net
    eco_touch_net $driving_net
    eco_touch_net $buffered_net
    lassign [eco_centre $driver] x y
    lappend fill_removed {*}[eco_place_on_free_sites $buffer $x $y rows taken fill]
    incr slew_added
  }
  close $handle
}

# hold: buffers in front of each listed pin, beside the pin
set master [$db findMaster $buffer_cell]
set added 0
set cut 0
dict for {name count} $need {
  if {[dict exists $setup_ss $name]} {
    set setup_slack [dict get $setup_ss $name]
    if {$setup_slack < 1e6} {
      set allowed [expr {int(floor(($setup_slack - $guard) / [dict get $buffer_ps SS]))}]
      if {$allowed < $count} {
        set count [expr {max($allowed, 0)}]
        incr cut
      }
    }
  }
  set count [expr {min($count, $chain_limit)}]
  lassign [split_name $name] instance_name pin_name
  set instance [$block findInst $instance_name]
  if {$instance eq "NULL"} {
    error "repair: no instance for $name"
  }
  set iterm [$instance findITerm $pin_name]
  lassign [eco_centre $instance] x y
  for {set i 0} {$i < $count} {incr i} {
    set driving_net [$iterm getNet]
    set buffer [odb::dbInst_create $block $master eco1_hold_r${round}_$added]
    eco_mark_new $buffer
    set delayed_net [odb::dbNet_create $block eco1_hold_r${round}_net_$added]
    [$buffer findITerm A] connect $driving_net
    [$buffer findITerm Y] connect $delayed_net
    $iterm disconnect
    $iterm connect $delayed_net
    eco_touch_net $driving_net
    eco_touch_net $delayed_net
    lappend fill_removed {*}[eco_place_on_free_sites $buffer $x $y rows taken fill]
    incr added
  }
}
puts "repair: $added hold buffers ($cut endpoints cut short by setup at SS), $slew_added slew buffers ($slew_skipped left for setup)"

# legality with every start cell LOCKED and dont_touch
# The step runs no resizer command; dont_touch is set only here, since odb
# refuses to reconnect a pin of a dont_touch cell (ODB-0370), which the
# buffers above and the routing below do. Every step checks that no start
# cell changed master.
set saved [eco_lock_start_cells]
set held [eco_hold_start_cells]
detailed_placement
eco_release_start_cells $held
eco_restore_start_cells $saved
check_placement -verbose
eco_check_unmoved $places_before repair

set rerouted [eco_route $output_odb repair]
eco_check_unmoved $places_before repair
eco_write_record $record_file [list \
  "round $round" \
  "endpoints [dict size $need]" \
  "hold_buffers $added" \
  "hold_cut_by_setup $cut" \
  "slew_buffers $slew_added" \
  "slew_left $slew_skipped" \
  "fill_removed [llength $fill_removed]" \
  "nets_rerouted [llength $rerouted]"]
write_db $output_odb
puts "repair: wrote $output_odb"
