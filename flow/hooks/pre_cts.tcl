# Pre-CTS hook

# build the clock trees as the architecture plans them
# flow/clock_trees.tcl builds one tree below each root gate, hangs the SRAMs on
# div2 leaves, matches the three trees at their roots and clocks the source
# registers at the core tree's mean arrival. The stock call that ORFS makes
# after this hook is then skipped.
source $::env(ANTHEM_CLOCK_TREES)
clock_trees_skip_stock_builder
clock_trees_before
clock_trees_build
clock_trees_after
