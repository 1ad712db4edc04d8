# Hand-off views of the final layout at one corner: a Liberty timing model, and the abstract LEF

set corner $::env(DPD_VIEW_CORNER)
set views $::env(DPD_VIEWS)

# One corner a session, because with both loaded the fast model would take the slow
# corner's clock-to-output delays.
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(DPD_VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(DPD_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(DPD_VIEW_SPEF)

# The model must carry the tree's own latency only, so no source latency is added.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name urmia_dpd_$corner -cell_name urmia_dpd $views/urmia_dpd_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/urmia_dpd.lef
}
