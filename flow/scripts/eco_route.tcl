# Timing ECO: detailed route of the changed nets, then fill

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_0_eco_repair.odb

set list [open $::env(RESULTS_DIR)/eco_reroute_nets.txt]
set reroute [split [string trim [read $list]] \n]
close $list

# Pins without access point
# On the release run's layout the router stopped with DRT-1231 on a scan flop's SE pin, on a
# net that the ECO had not touched and with no new cell near it. Each such pin that an
# earlier attempt reported has its net's wires removed, so that it is routed again from
# fresh access points.
set access_pins $::env(RESULTS_DIR)/eco_access_pins.txt
if {[file exists $access_pins]} {
  set file [open $access_pins]
  set names [split [string trim [read $file]] \n]
  close $file
  set block [ord::get_db_block]
  foreach name $names {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for the pin $name"
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend reroute [$net getName]
    puts "eco: [$net getName] routed again for the pin $name"
  }
}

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
