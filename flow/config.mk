# ANTHEM-MLSE flow settings

# Paths are relative to the project's root, where make runs.

# design
export PLATFORM        = asap7
export DESIGN_NAME     = anthem_mlse
export DESIGN_NICKNAME = anthem_mlse

# sources
# The RTL list comes from design.json. The two clock wrappers are replaced by
# their kit-cell versions, which synthesis must not rebuild from gates.
RTL_FILES      := $(shell jq -r '.files[]' design.json)
CLOCK_WRAPPERS  = rtl/anthem_clock_gate.sv rtl/anthem_clock_mux.sv
CELL_WRAPPERS   = flow/cells/anthem_clock_gate.v flow/cells/anthem_clock_mux.v
export VERILOG_FILES      = $(filter-out $(CLOCK_WRAPPERS),$(RTL_FILES)) $(CELL_WRAPPERS)
export SYNTH_HDL_FRONTEND = slang

# constraints
export SDC_FILE        = constraints/anthem_mlse_func.sdc
export ANTHEM_FUNC_SDC = constraints/anthem_mlse_func.sdc

# cells and corners
# LVT comes first, so flops, ties and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

# synthesis
# Every module is kept, so cells carry their unit's name into the layout.
export SYNTH_SCRIPT            = flow/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export CLOCK_GATE_CELL         = ICGx1_ASAP7_75t_R
# An enable with fewer registers than this keeps its multiplexer.
export CLOCK_GATE_MIN_FLOPS    = 8

# floorplan
# flow/floorplan.py writes these three from the synthesized netlist.
FLOORPLAN_DIR = build/floorplan
-include $(FLOORPLAN_DIR)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export IO_CONSTRAINTS      = $(FLOORPLAN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = flow/hooks/post_floorplan.tcl
export ANTHEM_SCAN_SWAP    = flow/scan_swap.tcl
export PDN_TCL             = flow/hooks/pdn.tcl

# placement
export PLACE_DENSITY          = 0.60
export POST_GLOBAL_PLACE_TCL  = flow/hooks/post_global_place.tcl
export PRE_RESIZE_TCL         = flow/hooks/pre_resize.tcl
export POST_DETAIL_PLACE_TCL  = flow/hooks/post_detail_place.tcl

# clock tree
# Port budgets follow the built tree, so the SDC is read again after CTS and
# timing is repaired there (flow/hooks/post_cts.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export ANTHEM_CLOCK_TREES     = flow/clock_trees.tcl
export ANTHEM_FLOW_SDC        = constraints/anthem_mlse_flow.sdc
export PRE_CTS_TCL            = flow/hooks/pre_cts.tcl
export POST_CTS_TCL           = flow/hooks/post_cts.tcl
export HOLD_SLACK_MARGIN      = 20
# the tree before repair, as 4_1_pre_repair_hold_setup.odb
export CTS_SNAPSHOTS          = 1

# routing
# Repair after global routing is skipped: its repair_design had not returned
# 38 minutes after its last net, on one thread (runs/first-pass.rst). Setup
# is repaired after the tree and hold by the project's ECO (flow/eco_hold.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
# The kit has no antenna rules and no diode cell (GRT-0246).
export SKIP_ANTENNA_REPAIR = 1
# The same after detailed routing: there it found no diode and inserted
# nothing, and each antenna check it makes costs about 17 minutes here.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# run control
# Metrics reports are skipped: report_checks from an input that selects the
# clock (test_mode) can run without end.
export NUM_CORES           = 8
export SKIP_REPORT_METRICS = 1
export OR_SEED             = 7
