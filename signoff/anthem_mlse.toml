# ANTHEM-MLSE sign-off configuration

include = "signoff/anthem_mlse.limits.toml"
design = "design.json"
# 113,000 placed instances and 15,000 hold buffers: every tool's time-out is tripled.
patience = 3

# ORFS results of the Makefile's flow
[files]
synth = "build/flow/results/asap7/anthem_mlse/base/1_2_yosys.v"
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
