# Macro placement: the table band and the capture tile
#
# Each tap tile has its even-row copies on the west, mirrored so that their pins face the
# tap channel, and its odd-row copies on the east facing back. The capture tile ends the
# band with the output and feedback captures facing each other across the packer channel,
# and the supply capture stands below it on the south edge.

source $::env(DPD_FLOW)/scripts/band_geometry.tcl

set block [ord::get_db_block]
set geometry [band_geometry]
dict with geometry {}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "Macro %-40s %-4s at (%.3f, %.3f)" [$inst getName] $orientation $x $y]
}

set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]

  if {$master eq "fakeram7_256x32"} {
    if {![regexp {g_tap\W*(\d+)\W.*u_ram_(even|odd)(\d)\.u_macro$} $name -> tap parity copy]} {
      error "table macro $name is not named for a tap, parity and copy"
    }
    set x [expr {$band_x0 + $tap * $tile_width}]
    set y [expr {$band_y0 + $copy * $stack_pitch}]
    if {$parity eq "even"} {
      place_fixed $inst $x $y MY
    } else {
      place_fixed $inst [expr {$x + $table_width + $tap_channel}] $y R0
    }
  } elseif {$master eq "fakeram_256x128" && [string match *u_ram_out.u_macro $name]} {
    place_fixed $inst $capture_x0 $band_y0 MY
  } elseif {$master eq "fakeram_256x128" && [string match *u_ram_fb.u_macro $name]} {
    place_fixed $inst [expr {$capture_x0 + $capture_width + $capture_channel}] $band_y0 R0
  } elseif {$master eq "fakeram_256x64" && [string match *u_ram_supply.u_macro $name]} {
    place_fixed $inst $capture_x0 [lindex $core 1] MY
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name ($master) has no place in the floorplan"
  } else {
    continue
  }
  incr placed
}

set expected [expr {4 * $taps + 3}]
if {$placed != $expected} {
  error "placed $placed macros, the floorplan has $expected"
}
