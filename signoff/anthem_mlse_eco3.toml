# ANTHEM-MLSE ECO 3 (release 1.4.2) sign-off configuration
# The design is the patched copy that make eco3_copy writes: the frozen
# project's files with ECO 1's patches (eco/0*.patch), ECO 2's
# (eco/eco2/0*.patch) and ECO 3's (eco/eco3/0*.patch) applied, its
# design.json naming its files from the project's root (build/eco3/src/...).
# ECO 3 mends two RTL faults (microarchitecture, ECO 3): the gradient's error
# ring is sized from the tap count, and the assertions are held from
# test_mode 1 to the next reset. At 23 taps the synthesized netlist is ECO
# 2's, so the layout is to be ECO 2's final database as it stands.

include = "signoff/anthem_mlse.limits.toml"
design = "build/eco3/src/design.json"
# As for ECO 2 (80,834 standard cells and 8 SRAMs in run release-1.4's final
# database): every tool's time-out is tripled.
patience = 3

# The ECO's netlist and final database
# ECO 3 changes no synthesized cell at 23 taps (make eco3_netlist_same), so
# the final database is ECO 2's; synth is ECO 3's synthesized netlist with the
# spare cells that ECO 2 leaves free (make eco3_synth_spares,
# eco/eco3_stage.mk).
[files]
synth = "build/eco3/synth/1_3_synth_spares.v"
odb = "build/eco2/final/6_final.odb"
gds = "build/eco2/final/6_final.gds"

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

# ECO 3's scan shift before a reset (microarchitecture, ECO 3, What shows
# the function) is a run of its own, since the bench holds twelve runs: the
# copy's bench built again, with run scan_shift. Runs taps39 and taps33 judge
# the design at those tap counts (signoff/anthem_mlse_eco3_taps.toml).
[[extra_bench]]
top = "anthem_tb"
files = ["build/eco3/src/tb/anthem_tb.sv"]
defines = ['ANTHEM_CASES="build/eco3/src/tests/cases/"']
plusargs = ["+test=scan_shift"]

# Outline of release 1.1, which ECO 1, ECO 2 and ECO 3 keep (see anthem_mlse.toml)
[[goal]]
figure = "die_area_um2"
max = 27000

# ECO 3 starts from ECO 2's final database and keeps everything: at 23 taps
# its synthesized netlist is ECO 2's (microarchitecture, ECO 3, The 23-tap
# netlist), so no cell, connection, place or wire may change.
# The start is the final database itself: ECO 3 has no layout step
# (eco/eco3_stage.mk). layers names every routing and via layer of the
# block, M1 to M7 (the top routing and supply layer) and V1 to V6.
[frozen]
start = "build/eco2/final/6_final.odb"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "ECO 3 changes no synthesized cell at 23 taps: the final database is ECO 2's as it stands"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
