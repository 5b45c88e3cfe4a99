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

# repair setup and hold against those budgets
repair_timing_helper
detailed_placement
check_placement -verbose
