# The ECO's preparation of the routed layout with no edit: the same steps as eco_repair.tcl
# around the repair, which is left out

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(DPD_ECO_SOURCE)/6_final.odb
set block [ord::get_db_block]

remove_fillers
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# eco_route.tcl calls the router only when a net is listed. The nets listed are those of the
# pins on which the ECO rounds of runs full-4 and full-5 stopped (DRT-1231). Their wires stay,
# so the router gets the layout as the base route left it.
set nets {}
# The names keep their backslashes, so they are split on spaces, not read as a Tcl list.
foreach name [split [string trim $::env(DPD_PLAIN_PINS)] " "] {
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco plain: no instance for the pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  set net [$iterm getNet]
  if {[$net getWire] eq "NULL"} {
    error "eco plain: the net of $name has no wire"
  }
  lappend nets [$net getName]
  puts "eco plain: $name on net [$net getName], wires kept"
}
set list [open $::env(RESULTS_DIR)/eco_reroute_nets.txt w]
puts -nonewline $list [join $nets \n]
close $list

orfs_write_db $::env(RESULTS_DIR)/6_0_eco_repair.odb
