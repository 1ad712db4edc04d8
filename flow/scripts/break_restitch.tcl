# Tree database with one fault on chain 3, for the restitch's own checks
#   open: the tail's scan input left unconnected
#   skip: the tail's scan input fed from the flop before its predecessor, which is left off

source $::env(DPD_FLOW)/scripts/netlist_edit.tcl
read_db $::env(DPD_BREAK_INPUT)
set block [ord::get_db_block]

proc driver_through_buffers {net} {
  while {[$net getFirstOutput] ne "NULL" && [is_buffer [[$net getFirstOutput] getInst]]} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  [$net getFirstOutput] getInst
}

set gate [$block findInst scan_out_gate_3]
set tail [driver_through_buffers [[$gate findITerm A] getNet]]
set scan_in [$tail findITerm SI]
switch $::env(DPD_BREAK_FAULT) {
  open {
    $scan_in disconnect
    puts "broken: [$tail getName]/SI unconnected"
  }
  skip {
    set skipped [driver_through_buffers [$scan_in getNet]]
    set net [[$skipped findITerm SI] getNet]
    $scan_in disconnect
    $scan_in connect $net
    puts "broken: [$skipped getName] left off chain 3"
  }
  default {
    error "unknown fault $::env(DPD_BREAK_FAULT)"
  }
}
write_db $::env(DPD_BROKEN_DB)
