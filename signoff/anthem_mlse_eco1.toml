# ANTHEM-MLSE ECO 1 (release 1.2) sign-off configuration
# The design is the patched copy that make eco_copy writes: the frozen
# project's files with eco/0*.patch applied, its design.json naming its files
# from the project's root (build/eco1/src/...). The layout is the ECO's
# database from release 1.1's final one.

include = "signoff/anthem_mlse.limits.toml"
design = "build/eco1/src/design.json"
# 80,834 standard cells and 8 SRAMs in the ECO's final database (run
# release-1.4): ECO 1 adds 72 cells, none a repair buffer, and removes 17 on
# the frozen database with its 2,642 hold buffers. Every tool's time-out is
# tripled.
patience = 3

# The ECO's netlist and final database
[files]
# synth: ECO 1's synthesized netlist with the frozen design's spare cells
# (make eco_synth_spares), so that equiv pairs each spare by name
synth = "build/eco1/synth/1_3_synth_spares.v"
odb = "build/eco1/final/6_final.odb"
gds = "build/eco1/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/anthem_mlse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/anthem_mlse_shift.sdc"]

# The kit's SRAM model ORs a write into the old word; the project's model writes plainly.
[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the scan enable of inferred clock gates are added at the floorplan by flow/scan_swap.tcl; flow/scan_stitch.tcl stitches eight chains after global placement, and scan_out is an AND of the last flop with scan_en"

# Outline of release 1.1, which the ECO keeps (see anthem_mlse.toml)
[[goal]]
figure = "die_area_um2"
max = 27000

# The ECO starts from release 1.1's signed-off database and keeps its ports,
# pins, outline, placement and clock tree.
[frozen]
start = "build/flow/results/asap7/anthem_mlse/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# placement: the 17 start gates that nothing reads after the edit are removed
# (15 of the old next-state logic of live[3:0] in u_lms, 2 of record[6:5]
# in u_out; the ECO 1 plan's list, build/eco1/results/6_eco_1_edit.txt).
# clock_tree: the five new flops record[4:0] are new sinks of the core
# tree, on leaf clock_clk_core_gate1_leaf_2 below the record's clock gate.
except = [
  "u_lms._3488_",
  "u_lms._3490_",
  "u_lms._3493_",
  "u_lms._3495_",
  "u_lms._3500_",
  "u_lms._3502_",
  "u_lms._3503_",
  "u_lms._3504_",
  "u_lms._3509_",
  "u_lms._3512_",
  "u_lms._3514_",
  "u_lms._3515_",
  "u_lms._5603_",
  "u_lms._5604_",
  "u_lms._5608_",
  "u_out._2383_",
  "u_out._2384_",
  "u_out.record[0]$_DFFE_PP_",
  "u_out.record[1]$_DFFE_PP_",
  "u_out.record[2]$_DFFE_PP_",
  "u_out.record[3]$_DFFE_PP_",
  "u_out.record[4]$_DFFE_PP_",
]
reason = "placement: the 17 start gates of the old next-state logic of live[3:0] and record[6:5] that nothing reads after the edit are removed; clock_tree: the five new flops record[4:0] of E2 are new sinks of the core tree on clock_clk_core_gate1_leaf_2, below the record's clock gate (ANTHEM-MLSE microarchitecture, ECO 1, The [frozen] keep list)"

# Bounds on the ECO's edits, as the ANTHEM-MLSE microarchitecture's ECO 1
# plan derives them
# cells_added: 65 cone cells with the st_fail tap (72 without) and 13
# repair buffers; the bar takes the case without the tap
[[goal]]
figure = "cells_added"
max = 85

# cells_removed: the 17 gates that nothing reads after the edit
[[goal]]
figure = "cells_removed"
max = 17

[[goal]]
figure = "cells_moved"
max = 0

# start cells are dont_touch during the ECO's repair
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 250
