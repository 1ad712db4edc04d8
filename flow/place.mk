# Placement

export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Setup is repaired once the cells are legal, so that the tree starts from met paths.
export POST_DETAIL_PLACE_TCL = $(DPD_FLOW)/scripts/place_repair.tcl
export TNS_END_PERCENT = 100
