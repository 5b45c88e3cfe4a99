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

# ECO 3 has no layout step (eco/eco3_stage.mk): at 23 taps its synthesized
# netlist is ECO 2's byte for byte (make eco3_netlist_same; microarchitecture,
# ECO 3, The 23-tap netlist), so its layout is ECO 2's final database as it
# stands. Sign-off takes no start that is the final layout itself, so [frozen]
# judges that layout as ECO 2's sign-off does: a metal-only change on ECO 1's
# final database, with ECO 2's bounds. That ECO 3 adds nothing to it follows
# from [files] naming ECO 2's database and GDS.
[frozen]
start = "build/eco1/final/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "ECO 3's layout is ECO 2's final database, a metal-only change on ECO 1's: the spare cells of release 1.3 take E3's registers and gates"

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

# nets_rerouted: ECO 2's goal (signoff/anthem_mlse_eco2.toml gives its reason)
[[goal]]
figure = "nets_rerouted"
max = 200
