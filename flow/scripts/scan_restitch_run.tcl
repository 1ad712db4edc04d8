# Scan restitch on a tree database outside the tree stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DPD_RESTITCH_INPUT).odb $::env(DPD_RESTITCH_SDC)

# Sourced inside a procedure, as the tree stage does
proc restitch {} {
  source $::env(DPD_FLOW)/scripts/scan_restitch.tcl
}
restitch

# Legality as the tree stage leaves it
detailed_placement
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/$::env(DPD_RESTITCH_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(DPD_RESTITCH_OUTPUT).sdc
write_verilog $::env(RESULTS_DIR)/$::env(DPD_RESTITCH_OUTPUT).v -remove_cells [find_physical_only_masters]
