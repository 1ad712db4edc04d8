# Worst setup and hold slack of one routed database, one mode and one corner a session

set corner $::env(DPD_ECO_CORNER)
set mode $::env(DPD_ECO_MODE)
set label $::env(DPD_ECO_LABEL)

# One corner's libraries
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}

read_db $::env(DPD_ECO_DB)
read_spef $::env(DPD_ECO_SPEF)

# The SDC measures the port budgets from the built tree.
set ::clock_tree_built 1
source $::env(DPD_ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(DPD_ROOT)/scripts/divided_clocks.tcl
set released [trace_divided_clocks]
if {[llength $released]} {
  puts "eco timing: divided clocks traced through their gates, test enable released on $released"
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The budgets were measured on a reduced model of each net, so the parasitics are read again.
read_spef $::env(DPD_ECO_SPEF)

# Worst paths
set report $::env(DPD_ECO_REPORT)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Summary line, in ps
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
set setup_count [sta::endpoint_violation_count max]
set hold_count [sta::endpoint_violation_count min]
foreach value [list $setup $hold $setup_tns $hold_tns] {
  if {![string is double -strict $value]} {
    error "eco timing: no slack for $mode $corner"
  }
}
puts [format "ECO TIMING %s %s %s setup %.1f tns %.1f failing %d hold %.1f tns %.1f failing %d" \
  $label $mode $corner $setup $setup_tns $setup_count $hold $hold_tns $hold_count]
