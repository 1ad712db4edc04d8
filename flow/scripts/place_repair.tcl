# Setup repair on the legalized placement, then legalize again

# Cells added since the floorplan (port buffers, repair, scan) join the supplies.
global_connect

estimate_parasitics -placement
repair_timing_helper -setup
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
