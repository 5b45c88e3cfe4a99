# ANTHEM-MLSE sign-off configuration

include = "signoff/anthem_mlse.limits.toml"
design = "design.json"
# 80,787 instances (80,779 standard cells, 2,004 of them on the spares line, and
# 8 SRAMs) and 2,642 hold buffers in the final database (run release-1.4):
# every tool's time-out is tripled.
patience = 3

# ORFS results of the Makefile's flow
[files]
# synth: the synthesized netlist with the spare cells of the placed database
# (make synth_spares), so that equiv pairs each spare by name
synth = "build/flow/results/asap7/anthem_mlse/base/1_3_synth_spares.v"
odb = "build/flow/results/asap7/anthem_mlse/base/6_final.odb"
gds = "build/flow/results/asap7/anthem_mlse/base/6_final.gds"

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

# Outline of release 1.1 (area plan, ANTHEM-MLSE microarchitecture): the
# floorplan generator sizes the core at 54% of the synthesized cell area with
# flops as scan flops, 2:1 with the long side east-west. Run area-2 (the
# area plan's RTL and flow) gave a 230.04 x 116.10 um die, 26,708 um2; the bar
# leaves about 1% for the outline's snapping to the row and site grid. The
# locked goal of at most 34,000 um2 stays.
[[goal]]
figure = "die_area_um2"
max = 27000
