# Post-floorplan hook

# swap in scan flops
source $::env(ANTHEM_SCAN_SWAP)
