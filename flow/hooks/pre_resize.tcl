# Pre-resize hook

# let repair_design see the scan enable switch
# The floorplan's constraints are the functional mode's, which hold scan_en
# at 0; repair_design then left its net at 11,444 loads on one BUFx2 (run
# full-pass: 594 ns of slew at sign-off). With the case lifted here, as in
# the flow's constraints from the tree on, the net gets its fanout tree.
unset_case_analysis [get_ports scan_en]
