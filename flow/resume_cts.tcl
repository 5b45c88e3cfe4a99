# Resume the CTS step from its snapshot

# ORFS writes 4_1_pre_repair_hold_setup.odb (CTS_SNAPSHOTS = 1) after the
# trees are built and legalized, before the POST_CTS hook. This script runs
# the rest of cts.tcl from there, so that a change in the repair alone does
# not rebuild the trees. Run it through ORFS's 'run' target, which sets the
# flow's environment.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables cts
load_design 4_1_pre_repair_hold_setup.odb 4_1_pre_repair_hold_setup.sdc
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
source_step_tcl POST CTS
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
