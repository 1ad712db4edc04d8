# Netlist of a database, without physical-only cells

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(DPD_NETLIST_DB)
write_verilog $::env(DPD_NETLIST) -remove_cells [find_physical_only_masters]
