# A copy of the placed database with one fault for each check of check_floorplan.tcl
#
# Reads DPD_CHECK_DB and writes DPD_BROKEN_DB (make check-floorplan-broken).

read_db $::env(DPD_CHECK_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc swap_master {inst master_name} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set location [$inst getLocation]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set swapped [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  dict for {pin net} $nets {
    [$swapped findITerm $pin] connect $net
  }
  if {[$swapped findITerm SE] ne "NULL"} {
    [$swapped findITerm SE] connect [[$block findBTerm scan_en] getNet]
  }
  $swapped setLocation {*}$location
  $swapped setPlacementStatus PLACED
  puts "broken: $name is now $master_name"
}

# utilization: core area 100 um taller than the rows
set core [$block getCoreArea]
set taller_core [odb::Rect]
$taller_core init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + 100000}]
$block setCoreArea $taller_core
puts "broken: core area 100 um taller"

# slvt_share: every cell that has an SLVT twin swapped to it
set swapped 0
foreach inst [$block getInsts] {
  if {[regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "broken: $swapped cells swapped to SLVT"

# halo: a standard cell on the edge of a table macro
set macros {}
set cell ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED" && $cell eq ""} {
    set cell $inst
  }
}
set macro [lindex $macros 0]
set box [$macro getBBox]
$cell setLocation [expr {[$box xMax] + 200}] [$box yMin]
puts "broken: [$cell getName] beside [$macro getName]"

# pin_side: tx_valid moved to the east edge
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm tx_valid] getBPins] 0]
set pin_box [lindex [$bpin getBoxes] 0]
set layer [$pin_box getTechLayer]
set height [expr {[$pin_box yMax] - [$pin_box yMin]}]
set width [expr {[$pin_box xMax] - [$pin_box xMin]}]
set y [$pin_box yMin]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create [$block findBTerm tx_valid]]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
$bpin setPlacementStatus PLACED
puts "broken: tx_valid on the east edge"

# macro_orientation: another macro turned to face away from its channel, in its own place
set macro [lindex $macros end]
set box [$macro getBBox]
$macro setPlacementStatus PLACED
lassign [$macro getLocation] x y
$macro setOrient [expr {[$macro getOrient] eq "MY" ? "R0" : "MY"}]
set turned [$macro getBBox]
$macro setLocation [expr {$x + [$box xMin] - [$turned xMin]}] [expr {$y + [$box yMin] - [$turned yMin]}]
$macro setPlacementStatus FIRM
puts "broken: [$macro getName] turned to [$macro getOrient]"

# scan_flops: one scan flop back to a plain flop
foreach inst [$block getInsts] {
  if {[string match SDFHx1_* [[$inst getMaster] getName]]} {
    swap_master $inst [string map {SDFHx1 DFFHQNx1} [[$inst getMaster] getName]]
    break
  }
}

# scan_exclusion: a sequencer flop turned into a scan flop
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match u_clock_reset.run_count* $name] && [string match DFFHQNx1_* $master]} {
    swap_master $inst [string map {DFFHQNx1 SDFHx1} $master]
    break
  }
}

# routing_layers: one pin lifted to M8
set bpin [lindex [[$block findBTerm dac_valid] getBPins] 0]
set pin_box [lindex [$bpin getBoxes] 0]
set box_corners [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create [$block findBTerm dac_valid]]
odb::dbBox_create $bpin [$tech findLayer M8] {*}$box_corners
$bpin setPlacementStatus PLACED
puts "broken: dac_valid on M8"

# m7_reservation: every reserved band one track narrower, just under a third of the tracks
set m7 [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set narrowed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend narrowed [list [$box xMin] [$box yMin] [expr {[$box xMax] - $m7_pitch}] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
foreach box $narrowed {
  odb::dbObstruction_create $block $m7 {*}$box
}
puts "broken: [llength $narrowed] M7 bands one track narrower"

write_db $::env(DPD_BROKEN_DB)
