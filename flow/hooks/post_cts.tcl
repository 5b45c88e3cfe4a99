# Post-CTS hook

# read the constraints again on the built tree
# Port budgets count from the mean clock arrival, which exists only once the
# tree is built. ORFS has dropped SDC_FILE by now, so the path comes under a
# name of the project's own.
set ::clock_tree_built 1
source $::env(ANTHEM_FUNC_SDC)
estimate_parasitics -placement

# repair setup and hold against those budgets
repair_timing_helper
detailed_placement
check_placement -verbose
