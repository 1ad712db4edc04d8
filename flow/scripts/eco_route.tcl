# Timing ECO: detailed route of the changed nets, then fill

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_0_eco_repair.odb

set list [open $::env(RESULTS_DIR)/eco_reroute_nets.txt]
set reroute [split [string trim [read $list]] \n]
close $list

# Nets that kept their wires are not ripped up in the router's first passes.
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
file delete $drc_report
if {[llength $reroute] > 0} {
  puts "eco: routing [llength $reroute] nets"
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
} else {
  puts "eco: no net to route"
}

set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
if {$antenna_nets > 0} {
  error "eco: $antenna_nets nets break the antenna rules"
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
