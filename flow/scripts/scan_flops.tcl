# Flops to swap for their scan twins: {instance scan_master} pairs

# SI is tied low until the chains are stitched, this many flops to a tie cell.
set ::scan_tie_group 16

proc scan_flop_swaps {block} {
  set db [ord::get_db]
  set swaps {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
      continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $::env(DPD_SCAN_EXCLUDE) {
      if {[string match $pattern $name]} {
        set excluded 1
        break
      }
    }
    if {$excluded} {
      continue
    }
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_${vt}]
    if {$scan_master eq "NULL"} {
      error "no scan twin SDFH${drive}_ASAP7_75t_${vt} for $name ($master_name)"
    }
    lappend swaps [list $inst $scan_master]
  }
  return $swaps
}
