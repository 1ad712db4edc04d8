# Scan chains

# Stitched after global placement, so that placement's repair and legalization take in the
# new nets, lockup latches and output gates.
export POST_GLOBAL_PLACE_TCL = $(DPD_FLOW)/scripts/scan_stitch.tcl
export DPD_SCAN_CHAINS = 8
export DPD_SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_$(PRIMARY_VT_TAG)
export DPD_SCAN_OUTPUT_GATE = AND2x2_ASAP7_75t_$(PRIMARY_VT_TAG)
export DPD_SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG)
