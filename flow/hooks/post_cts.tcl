# Post-CTS hook

# clock wires as routed
# The global router keeps clock nets on M4 and above (MIN_CLK_ROUTING_LAYER);
# the platform's estimate of 51 ohm/um is that of the lowest layers.
set_wire_rc -clock -layer M5

# read the constraints again on the built tree
# Port budgets count from the mean clock arrival, which exists only once the
# tree is built. ORFS has dropped SDC_FILE by now, so the path comes under a
# name of the project's own. The flow's constraints leave scan_en free, so
# that the scan paths get hold repair too.
set ::clock_tree_built 1
source $::env(ANTHEM_FLOW_SDC)
estimate_parasitics -placement

# repair setup, then hold against those budgets
# Hold repair stalled in its third pass on this design: after about 4,500
# buffers each further buffer gained under 1 ps of total slack (run cts-try2).
# The bound stops it there; what is left is repaired after global routing.
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 5
detailed_placement
check_placement -verbose
