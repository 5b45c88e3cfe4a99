# Worst setup slack per clock pair on a placed or routed database

# Inputs come from the environment: ANTHEM_ODB (database), ANTHEM_SDC
# (constraints), ANTHEM_CORNER (SS or FF) and ANTHEM_OUT (report file).
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set corner $::env(ANTHEM_CORNER)
set report_file $::env(ANTHEM_OUT)

# read the libraries of one corner
# The platform's own file versions (config.mk of asap7); SIMPLE RVT has a second, later one.
foreach vt {L R SL} {
  foreach {group version extension} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz \
                                      SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${version}${extension}
  }
}
read_liberty $lib_dir/fakeram7_256x32.lib

# read the design and its constraints
read_db $::env(ANTHEM_ODB)
read_sdc $::env(ANTHEM_SDC)
source $platform_dir/setRC.tcl

# estimate wires from the placement, or use the global routes when present
if {[info exists ::env(ANTHEM_PARASITICS)] && $::env(ANTHEM_PARASITICS) == "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# report each pair of functional clocks
# The worst endpoint of each pair comes from report_checks in end format;
# a pair with no path prints "none".
proc worst_slack_line {text} {
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
      return $slack
    }
  }
  return none
}

set clocks {clk_core clk_div2 clk_div4}
set out [open $report_file w]
puts $out "corner $corner database $::env(ANTHEM_ODB)"
puts $out [format "%-10s %-10s %10s" launch capture wns_ps]
foreach launch $clocks {
  foreach capture $clocks {
    sta::redirect_string_begin
    report_checks -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] \
      -group_path_count 1 -format end -digits 1
    set text [sta::redirect_string_end]
    puts $out [format "%-10s %-10s %10s" $launch $capture [worst_slack_line $text]]
  }
}

# report the ports
sta::redirect_string_begin
report_checks -path_delay max -from [all_inputs -no_clocks] -group_path_count 1 -format end -digits 1
set text [sta::redirect_string_end]
puts $out [format "%-21s %10s" inputs [worst_slack_line $text]]
sta::redirect_string_begin
report_checks -path_delay max -to [all_outputs] -group_path_count 1 -format end -digits 1
set text [sta::redirect_string_end]
puts $out [format "%-21s %10s" outputs [worst_slack_line $text]]
sta::redirect_string_begin
report_checks -path_delay min -group_path_count 1 -format end -digits 1
set text [sta::redirect_string_end]
puts $out [format "%-21s %10s" hold_all [worst_slack_line $text]]
close $out

# write the worst path of each clock pair
set paths_file [file rootname $report_file]_paths.txt
set paths_out [open $paths_file w]
foreach launch $clocks {
  foreach capture $clocks {
    sta::redirect_string_begin
    report_checks -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] \
      -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1
    set text [sta::redirect_string_end]
    puts $paths_out "==== $launch to $capture"
    puts $paths_out $text
  }
}
close $paths_out
puts "wrote $report_file"
