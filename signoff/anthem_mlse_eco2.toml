# ANTHEM-MLSE ECO 2 (release 1.4) sign-off configuration
# The design is the patched copy that make eco2_copy writes: the frozen
# project's files with ECO 1's patches (eco/0*.patch) and then ECO 2's
# (eco/eco2/0*.patch) applied, its design.json naming its files from the
# project's root (build/eco2/src/...). The layout is to be the ECO's database
# from ECO 1's final one, changed in metal only, with spare cells.

include = "signoff/anthem_mlse.limits.toml"
design = "build/eco2/src/design.json"
# As for ECO 1 (80,834 standard cells and 8 SRAMs in run release-1.4's final
# database, on the frozen database's 2,642 hold buffers; ECO 2 adds and
# removes no cell): every tool's time-out is tripled.
patience = 3

# The ECO's netlist and final database
[files]
# synth: ECO 2's synthesized netlist with the spare cells that ECO 2 leaves
# free (make eco2_synth_spares), so that equiv pairs each spare by name
synth = "build/eco2/synth/1_3_synth_spares.v"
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

# Outline of release 1.1, which ECO 1 and ECO 2 keep (see anthem_mlse.toml)
[[goal]]
figure = "die_area_um2"
max = 27000

# ECO 2 starts from ECO 1's final database and changes metal alone: the
# base layers (every cell in its place, fill too), ports, pins, outline and
# clock tree stay. The new registers (u_frm cfg_fail_hold, u_lms
# set_fail_hold[3:0]) and their gates are to be built from the spare cells
# placed in release 1.3, so no cell is added, removed, moved or resized.
[frozen]
start = "build/eco1/final/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "ECO 2 is a metal-only change on ECO 1's final database: the spare cells of release 1.3 take E3's registers and gates"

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

# nets_rerouted: the edit's 157 nets (132 routed again and 25 removed; a
# removed net counts, since it loses its metal) and the neighbours that the
# router moves. Run release-1.4 measured 160; the goal keeps 40 nets (25%)
# over that for a base built again (ANTHEM-MLSE microarchitecture, ECO 2,
# Spare mapping, the ECO's goals)
[[goal]]
figure = "nets_rerouted"
max = 200
