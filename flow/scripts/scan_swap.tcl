# Scan flops: every DFFHQN becomes an SDFH of the same drive and threshold

source $::env(DPD_FLOW)/scripts/scan_flops.tcl

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_port
set tie_master [[ord::get_db] findMaster $tie_cell]

# Swap by name order, so that neighbours in a register share a tie cell
set swaps [lsort -command {apply {{a b} {
  string compare [[lindex $a 0] getName] [[lindex $b 0] getName]
}}} [scan_flop_swaps $block]]

set tie_group $::scan_tie_group
set count 0
foreach swap $swaps {
  lassign $swap inst scan_master
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable

  if {$count % $tie_group == 0} {
    set tie_name scan_tie_[expr {$count / $tie_group}]
    set tie_net [odb::dbNet_create $block $tie_name]
    [[odb::dbInst_create $block $tie_master $tie_name] findITerm $tie_port] connect $tie_net
  }
  [$scan_inst findITerm SI] connect $tie_net
  incr count
}

puts "Scan: $count flops swapped for scan flops, SI tied low in groups of $tie_group"

# Replaced instances drop out of the SDC's exceptions, so the constraints are read again.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
