# ANTHEM-MLSE flow constraints from the clock tree on

# The functional mode with scan_en free. Sign-off reads the functional and
# shift SDCs; this file only steers repair in the flow, so that hold is
# repaired on the scan paths as well as on the functional ones. The scan
# paths sit within one tree each, and the trees are the same in both modes.
source [file join [file dirname [info script]] anthem_mlse_func.sdc]

# scan_en switches in shift mode only
unset_case_analysis [get_ports scan_en]

# scan_en's setup budget is the shift mode's (5 ns of the 10 ns tck period),
# which the functional clocks do not express.
set_false_path -setup -from [get_ports scan_en]
# scan_en moves only with tck, and both sign-off modes hold it constant. Its
# fanout tree is fast enough that hold against the functional clocks' mean
# arrival would add buffers at every SE pin for a path that does not exist.
set_false_path -hold -from [get_ports scan_en]
