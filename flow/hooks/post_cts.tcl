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

# order the scan chains by clock leaf on the built tree
# Chains stitched at placement hop between leaves that the tree clocks apart.
# The step estimates parasitics again after its edits.
source [file join [file dirname [file dirname [file normalize [info script]]]] scan_reorder.tcl]

# repair slew and capacitance on the reordered chains
# After the reorder a QN net can reach an SI far from its functional loads.
# In run closure-1 no repair ran after the reorder, and 52 pins exceeded the
# 320 ps slew limit at SS on the extracted database (worst 441.9 ps). The
# margins cover the gap between the placement estimate and the routed wire.
repair_design -slew_margin 20 -cap_margin 20

# repair setup against those budgets
# Hold is not repaired here. With both corners loaded, the flow's repair
# sees core-to-divided hold worse than sign-off does (a divided clock gets the
# slow corner's latency up to its root gate at the fast corner too), and on
# this design it stalled: after about 2,600 buffers in two passes, each
# further buffer gained under 1 ps of total slack, and neither -max_passes,
# -max_iterations nor -max_buffer_percent stopped it (runs/first-pass.rst).
# Hold is repaired after this step by flow/eco_hold.tcl, one corner a session.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
