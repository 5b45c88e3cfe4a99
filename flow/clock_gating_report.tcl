# Clock-gating checks of every clock gate, by launch and gate clock, one corner a session

# The project's clock report lists the skew from a launch register to a clock
# gate's clock pin without a limit: the gate stands above its leaves in the
# tree, so its clock pin is early by construction. What times the enable is
# the gate's own check, setup and hold at ENA against the rising edge at CLK.
# This report gives the worst of each, for each pair of launch clock and gate
# clock, on the final database with extracted parasitics.
# Inputs from the environment: GATING_ODB, GATING_SPEF, GATING_CORNER,
# GATING_LIBS (the corner's Liberty files), GATING_SDC (default the func SDC).

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

set odb_file [require_env GATING_ODB]
set spef_file [require_env GATING_SPEF]
set corner_name [require_env GATING_CORNER]
set liberty_files [require_env GATING_LIBS]
set sdc_file constraints/anthem_mlse_func.sdc
if {[info exists ::env(GATING_SDC)]} {
  set sdc_file $::env(GATING_SDC)
}
set inputs [list $odb_file $sdc_file]
# GATING_SPEF=placement uses the placement estimate, for a database without extraction
if {$spef_file ne "placement"} {
  lappend inputs $spef_file
}
foreach input $inputs {
  if {![file exists $input]} {
    puts "FAIL setup: no file $input"
    exit 1
  }
}

# one corner
foreach liberty_file $liberty_files {
  read_liberty $liberty_file
}
read_db $odb_file
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
if {$spef_file eq "placement"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $spef_file
}

# the slack and launch clock of the worst path in an end-format report
proc worst_of {text} {
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
      return $slack
    }
  }
  return ""
}

proc slack_to {pin launch_clock delay_kind} {
  sta::redirect_string_begin
  report_checks -path_delay $delay_kind -from [get_clocks $launch_clock] -to $pin \
    -group_path_count 1 -format end -digits 1
  set text [sta::redirect_string_end]
  return [worst_of $text]
}

# the clock that reaches a gate's CLK pin
proc gate_clock {instance_name} {
  set clock_pin [get_pins $instance_name/CLK]
  set names {}
  foreach clock [get_property $clock_pin clocks] {
    lappend names [get_name $clock]
  }
  return [lsort -unique $names]
}

set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] == 0} {
  puts "FAIL gates: no clock gate found"
  exit 1
}

set clocks {clk_core clk_div2 clk_div4}
set worst [dict create]
set counts [dict create]
set unread 0
foreach gate $gates {
  set gate_name [get_full_name $gate]
  set enable_pin [get_pins $gate_name/ENA]
  set capture_clocks [gate_clock $gate_name]
  if {[llength $capture_clocks] != 1} {
    puts "FAIL gates: $gate_name has clocks {$capture_clocks} at CLK"
    set unread 1
    continue
  }
  foreach launch_clock $clocks {
    foreach {kind delay_kind} {setup max hold min} {
      set slack [slack_to $enable_pin $launch_clock $delay_kind]
      if {$slack eq ""} {
        continue
      }
      set key [list $launch_clock $capture_clocks $kind]
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $gate_name]
      }
      dict incr counts [list $launch_clock $capture_clocks $kind]
    }
  }
}

puts "Clock-gating checks, corner $corner_name, [llength $gates] clock gates, [file tail $odb_file] with [file tail $spef_file]"
puts [format "%-9s %-9s %-6s %6s %9s  %s" launch gate check gates slack_ps "worst gate"]
foreach launch_clock $clocks {
  foreach capture_clock $clocks {
    foreach kind {setup hold} {
      set key [list $launch_clock $capture_clock $kind]
      if {![dict exists $worst $key]} {
        continue
      }
      lassign [dict get $worst $key] slack gate_name
      puts [format "%-9s %-9s %-6s %6d %9.1f  %s" $launch_clock $capture_clock $kind \
        [dict get $counts $key] $slack $gate_name]
    }
  }
}
if {$unread} {
  puts "Clock-gating report: FAIL, a gate's clock could not be read"
  exit 1
}
puts "Clock-gating report: all gates read"
