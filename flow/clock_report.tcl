# Clock tree report

# One corner a session: with several corners loaded, a divided clock's latency mixes them.
# Times are late arrivals at the pins in ps, with the SDC's derates, counted from the clk_core port.
# The report judges insertion and skew of each clock and the skew of every crossing register pair
# against the requirements' limits below. It exits 1 when a verdict is other than ok or a section
# could not be computed; its last line names each miss.

# sections that could not be computed, and verdicts other than ok, in the order met
set failed_sections {}
set missed_verdicts {}

proc fail_section {section message} {
  global failed_sections
  puts "FAIL $section: $message"
  if {[lsearch -exact $failed_sections $section] < 0} {
    lappend failed_sections $section
  }
}

# a verdict other than ok: "insertion over 350" and the like, for one clock or clock pair
proc miss_verdict {verdict subject} {
  global missed_verdicts
  lappend missed_verdicts "$subject $verdict"
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

# limits (ps)
set insertion_limit [dict create clk_core 350 clk_div2 420 clk_div4 420]
set skew_limit 80

# root gates of the three trees
set root_gates [dict create \
  clk_core u_clk/u_gate_core/u_icg \
  clk_div2 u_clk/u_gate_div2/u_icg \
  clk_div4 u_clk/u_gate_div4/u_icg]

# inputs
set odb_file [require_env CLOCK_REPORT_ODB]
set corner_name [require_env CLOCK_REPORT_CORNER]
set liberty_files [require_env CLOCK_REPORT_LIBS]
set sdc_file constraints/anthem_mlse_func.sdc
if {[info exists ::env(CLOCK_REPORT_SDC)]} {
  set sdc_file $::env(CLOCK_REPORT_SDC)
}
set rc_file $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(CLOCK_REPORT_RC)]} {
  set rc_file $::env(CLOCK_REPORT_RC)
}

# load one corner
foreach liberty_file $liberty_files {
  read_liberty $liberty_file
}
read_db $odb_file
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
# routed: the extracted parasitics; placed: the placement estimate with the RC file
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
  if {![file exists $::env(CLOCK_REPORT_SPEF)]} {
    puts "FAIL setup: no parasitics file $::env(CLOCK_REPORT_SPEF)"
    exit 1
  }
  read_spef $::env(CLOCK_REPORT_SPEF)
} else {
  source $rc_file
  estimate_parasitics -placement
}

# late rising arrival at a pin (ps)
proc late_arrival {pin} {
  # get_property gives the arrival in the libraries' time unit, ps on ASAP7
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time]} {
    return ""
  }
  return $time
}

# sinks below a root gate, found by walking the clock net through buffers and clock gates
proc tree_sinks {root_instance} {
  set block [ord::get_db_block]
  set instance [$block findInst $root_instance]
  if {$instance eq "NULL"} {
    error "root gate $root_instance not found"
  }
  set sinks {}
  set other {}
  set pending [list [[$instance findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      # odb escapes bus brackets in names and STA does not: carry STA's pin object
      set pin [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
      if {[regexp {^(BUF|CKINV|HB|ICG|INV)} $master]} {
        # buffer, inverter, delay cell or clock gate: follow its output (a dummy load has none)
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[get_property $pin is_register_clock]} {
        lappend sinks [list $pin [[$load getMaster] isBlock]]
      } else {
        lappend other [get_full_name $pin]
      }
    }
  }
  return [list $sinks $other]
}

proc summary {values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count $low $mean $high]
}

# insertion and skew per clock
puts ""
puts "Clock report, corner $corner_name, [file tail $odb_file]"
puts ""
puts [format "%-9s %-9s %6s %8s %8s %8s %8s  %s" clock sinks count min mean max skew limits]
set sink_clock [dict create]
set sink_latency [dict create]
dict for {clock_name root_instance} $root_gates {
  if {[catch {tree_sinks $root_instance} found]} {
    fail_section insertion "$clock_name: $found"
    continue
  }
  lassign $found sinks other
  if {[llength $other] > 0} {
    fail_section insertion "$clock_name: [llength $other] clock loads are neither sinks nor tree cells, first [lindex $other 0]"
  }
  set root_clocks [get_property [get_pins $root_instance/GCLK] clocks]
  set root_clock_names {}
  foreach clock $root_clocks {
    lappend root_clock_names [get_name $clock]
  }
  if {$root_clock_names ne [list $clock_name]} {
    fail_section insertion "$root_instance/GCLK carries {$root_clock_names}, expected $clock_name"
  }
  set register_times {}
  set macro_times {}
  foreach sink $sinks {
    lassign $sink pin is_macro
    set pin_name [get_full_name $pin]
    set time [late_arrival $pin]
    if {$time eq ""} {
      fail_section insertion "$pin_name has no arrival"
      continue
    }
    dict set sink_clock $pin_name $clock_name
    dict set sink_latency $pin_name $time
    if {$is_macro} {
      lappend macro_times $time
    } else {
      lappend register_times $time
    }
  }
  if {[llength $register_times] == 0} {
    fail_section insertion "$clock_name has no register sinks"
    continue
  }
  set all_times [concat $register_times $macro_times]
  set earliest ""
  set latest ""
  foreach sink $sinks {
    set pin_name [get_full_name [lindex $sink 0]]
    if {![dict exists $sink_latency $pin_name]} {
      continue
    }
    set time [dict get $sink_latency $pin_name]
    if {$earliest eq "" || $time < [dict get $sink_latency $earliest]} {
      set earliest $pin_name
    }
    if {$latest eq "" || $time > [dict get $sink_latency $latest]} {
      set latest $pin_name
    }
  }
  lassign [summary $all_times] count low mean high
  set skew [expr {$high - $low}]
  set verdict {}
  if {$high > [dict get $insertion_limit $clock_name]} {
    lappend verdict "insertion over [dict get $insertion_limit $clock_name]"
  }
  if {$skew > $skew_limit} {
    lappend verdict "skew over $skew_limit"
  }
  foreach miss $verdict {
    miss_verdict $miss $clock_name
  }
  if {$verdict eq ""} {
    set verdict ok
  }
  puts [format "%-9s %-9s %6d %8.1f %8.1f %8.1f %8.1f  %s" $clock_name all $count $low $mean $high $skew [join $verdict ", "]]
  lassign [summary $register_times] count low mean high
  puts [format "%-9s %-9s %6d %8.1f %8.1f %8.1f %8.1f" "" registers $count $low $mean $high [expr {$high - $low}]]
  if {[llength $macro_times] > 0} {
    lassign [summary $macro_times] count low mean high
    puts [format "%-9s %-9s %6d %8.1f %8.1f %8.1f %8.1f" "" macros $count $low $mean $high [expr {$high - $low}]]
  }
  puts [format "%-9s earliest %s, latest %s" "" $earliest $latest]
}

# registers ahead of the root gates
# The divider and the core gate's enable register sit on the source clock, ahead of the roots, so they
# are no sinks of any tree. They are counted here so that every register clock pin is accounted for.
set ahead_times {}
foreach pin [sta::all_registers -clock_pins] {
  set pin_name [get_full_name $pin]
  if {[dict exists $sink_clock $pin_name]} {
    continue
  }
  set cell_name [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell_name]} {
    continue
  }
  set time [late_arrival $pin]
  if {$time eq ""} {
    fail_section insertion "$pin_name has no arrival"
    continue
  }
  lappend ahead_times $time
}
if {[llength $ahead_times] > 0} {
  lassign [summary $ahead_times] count low mean high
  puts [format "%-9s %-9s %6d %8.1f %8.1f %8.1f %8.1f  %s" source ahead $count $low $mean $high [expr {$high - $low}] "ahead of the root gates, no tree sinks"]
}
if {[llength $ahead_times] > 8} {
  fail_section insertion "[llength $ahead_times] register clock pins lie on no tree"
}

# clock pin of an instance
# A clock gate's enable is checked against its CLK pin, which is no register clock.
proc clock_pin_of {instance} {
  if {[string match ICG* [get_property $instance ref_name]]} {
    return [get_full_name [get_pins -of_objects $instance -filter "name == CLK"]]
  }
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return [get_full_name $pin]
    }
  }
  return ""
}

# skew at crossing register pairs
# The pairs come from the timed paths of each clock pair: every endpoint with a crossing path, and
# every register in its fan-in on the launch clock. Skew is capture minus launch latency, so a
# positive figure helps setup and costs hold.
puts ""
puts [format "%-9s %-15s %6s %8s %8s  %-40s %s" launch capture pairs min max "worst pair (launch -> capture)" limits]
set crossing_count 0
foreach launch_clock {clk_core clk_div2 clk_div4} {
  foreach capture_clock {clk_core clk_div2 clk_div4} {
    if {$launch_clock eq $capture_clock} {
      continue
    }
    # Take the endpoints out of the path ends at once: later queries can free the paths.
    set end_pins {}
    foreach path_end [find_timing_paths -from [get_clocks $launch_clock] -to [get_clocks $capture_clock] \
      -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      lappend end_pins [[$path_end path] pin]
    }
    if {[llength $end_pins] == 0} {
      continue
    }
    set differences [dict create register {} gate {}]
    set worst [dict create register {0 ""} gate {0 ""}]
    foreach end_pin $end_pins {
      set end_instance [get_cells -of_objects $end_pin]
      if {$end_instance eq ""} {
        # an output port is no register pair
        continue
      }
      set capture_pin [clock_pin_of $end_instance]
      if {$capture_pin eq ""} {
        fail_section crossings "no clock pin on the capture cell of [get_full_name $end_pin]"
        continue
      }
      set kind register
      if {[dict exists $sink_latency $capture_pin]} {
        set capture_time [dict get $sink_latency $capture_pin]
      } else {
        # a clock gate's enable, checked at the gate's clock pin inside the tree
        set kind gate
        set capture_time [late_arrival [get_pins -of_objects $end_instance -filter "name == CLK"]]
        if {$capture_time eq ""} {
          fail_section crossings "$capture_pin has no arrival"
          continue
        }
      }
      foreach start_instance [get_fanin -to $end_pin -startpoints_only -only_cells -flat] {
        set launch_pin [clock_pin_of $start_instance]
        if {$launch_pin eq "" || ![dict exists $sink_clock $launch_pin]} {
          continue
        }
        if {[dict get $sink_clock $launch_pin] ne $launch_clock} {
          continue
        }
        set difference [expr {$capture_time - [dict get $sink_latency $launch_pin]}]
        dict lappend differences $kind $difference
        if {abs($difference) >= abs([lindex [dict get $worst $kind] 0])} {
          dict set worst $kind [list $difference "[file dirname $launch_pin] -> [file dirname $capture_pin]"]
        }
      }
    }
    if {[llength [dict get $differences register]] == 0 && [llength [dict get $differences gate]] == 0} {
      fail_section crossings "$launch_clock -> $capture_clock: paths found but no register pair"
      continue
    }
    incr crossing_count
    foreach kind {register gate} {
      set values [dict get $differences $kind]
      if {[llength $values] == 0} {
        continue
      }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      # A clock gate's enable is no register pair, and the requirements set it no limit: its line
      # is shown and not judged.
      set verdict ok
      if {$kind eq "gate"} {
        set verdict "clock gate enables, no limit"
      } elseif {abs($low) > $skew_limit || abs($high) > $skew_limit} {
        set verdict "skew over $skew_limit"
        miss_verdict "pair $verdict" "$launch_clock -> $capture_clock"
      }
      set label [expr {$kind eq "gate" ? "$capture_clock gates" : $capture_clock}]
      puts [format "%-9s %-15s %6d %8.1f %8.1f  %-40s %s" $launch_clock $label [llength $values] $low $high [lindex [dict get $worst $kind] 1] $verdict]
    }
  }
}
if {$crossing_count == 0} {
  fail_section crossings "no crossing between the clocks was found"
}

# core-to-divided offset
# The mean arrival of each divided tree against the core tree's: the offset that every crossing pair carries.
puts ""
set core_times {}
set divided_times [dict create clk_div2 {} clk_div4 {}]
dict for {pin_name clock_name} $sink_clock {
  if {$clock_name eq "clk_core"} {
    lappend core_times [dict get $sink_latency $pin_name]
  } else {
    dict lappend divided_times $clock_name [dict get $sink_latency $pin_name]
  }
}
if {[llength $core_times] == 0} {
  fail_section offset "no clk_core sinks"
} else {
  set core_mean [lindex [summary $core_times] 2]
  dict for {clock_name times} $divided_times {
    if {[llength $times] == 0} {
      fail_section offset "no $clock_name sinks"
      continue
    }
    set offset [expr {[lindex [summary $times] 2] - $core_mean}]
    puts [format "offset %-9s - clk_core mean arrival: %8.1f ps" $clock_name $offset]
  }
}

# the verdict, on the last line
set faults {}
if {[llength $missed_verdicts] > 0} {
  set noun [expr {[llength $missed_verdicts] == 1 ? "verdict" : "verdicts"}]
  lappend faults "[llength $missed_verdicts] $noun missed: [join $missed_verdicts {; }]"
}
if {[llength $failed_sections] > 0} {
  lappend faults "not computed: [join $failed_sections {, }]"
}
if {[llength $faults] > 0} {
  puts "Clock report: FAIL, [join $faults {; }]"
  exit 1
}
puts "Clock report: PASS, all sections computed, every verdict ok"
