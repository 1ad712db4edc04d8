# Layout picture of the functional ECO: DPD_IMAGE_DB with the ECO's cells highlighted

read_db $::env(DPD_IMAGE_DB)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
foreach layer {M1 M2 M3 M4 M5 M6 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}

# New cells of the ECO, and its registers
set count 0
foreach pattern {clip_cell_* *clamped* *output_clipped*} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      gui::highlight_inst [$inst getName] 0
      incr count
    }
  }
}
puts "clip image: $count cells highlighted"

# The nets that the ECO routed, and a label at each new register
set file [open [file dirname $::env(DPD_IMAGE_DB)]/eco_reroute_nets.txt]
set nets [split [string trim [read $file]] \n]
close $file
foreach name $nets {
  gui::highlight_net $name 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {(clamped|clipped)\$} [$inst getName]] || [regexp {\.(\w+_(clamped|clipped))\$} [$inst getName]]} {
    lassign [$inst getLocation] x y
    regexp {\.(\w+)\$} [$inst getName] -> short
    gui::add_label [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $short
  }
}
puts "clip image: [llength $nets] nets highlighted"

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -resolution [expr {[lindex $area 3] / 800.0}] $::env(DPD_IMAGE)
exit
