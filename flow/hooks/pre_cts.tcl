# Pre-CTS hook

# build the clock trees as the architecture plans them
# flow/clock_trees.tcl builds the trunk from the clock select to the three
# root gates, one tree of equal depth below each root gate, with unit clock
# gates and SRAM leaves in it, and clocks the source registers near the core
# tree's mean arrival. The stock call that ORFS makes after this hook is then
# skipped.
source $::env(ANTHEM_CLOCK_TREES)
clock_trees_skip_stock_builder
clock_trees_before
clock_trees_build
clock_trees_after
