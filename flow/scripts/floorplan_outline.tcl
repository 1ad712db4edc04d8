# Outline: the table band sets the core width, the synthesized area sets its height

source $::env(DPD_FLOW)/scripts/scan_flops.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# Synthesized area, with the scan flops and their tie cells that follow the floorplan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

set swaps [scan_flop_swaps $block]
set scan_area 0.0
foreach swap $swaps {
  lassign $swap inst scan_master
  set scan_area [expr {$scan_area + [master_area $scan_master] - [master_area [$inst getMaster]]}]
}
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set scan_area [expr {$scan_area + ceil(double([llength $swaps]) / $::scan_tie_group) * [master_area $tie_master]}]

set total_area [expr {$cell_area + $scan_area + $macro_area}]
set core_area [expr {$total_area * 100.0 / $::env(DPD_UTILIZATION)}]

# Band length: per tap two table macros, a tap channel and a gap, then the capture tile
set table [$db findMaster fakeram7_256x32]
set capture [$db findMaster fakeram_256x128]
set table_count 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $table} {
    incr table_count
  }
}
set taps [expr {$table_count / 4}]
set table_width [expr {double([$table getWidth]) / $dbu}]
set capture_width [expr {double([$capture getWidth]) / $dbu}]
set band_length [expr {$taps * (2 * $table_width + $::env(DPD_TAP_CHANNEL) + $::env(DPD_MACRO_GAP)) \
  + 2 * $capture_width + $::env(DPD_CAPTURE_CHANNEL) + 2 * $::env(DPD_MACRO_GAP)}]

# Core on the site grid: width from the band, height from the area
set site_width 0.054
set row_height 0.270
set margin $::env(DPD_CORE_MARGIN)
set core_width [expr {ceil($band_length / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# Near-square: a tall core is made square, a flat one raised (below the planned utilization)
set aspect [expr {($core_width + 2 * $margin) / ($core_height + 2 * $margin)}]
if {$aspect < $::env(DPD_ASPECT_MIN)} {
  set side [expr {sqrt($core_area)}]
  set core_width [expr {ceil($side / $site_width) * $site_width}]
  set core_height [expr {ceil($side / $row_height) * $row_height}]
} elseif {$aspect > $::env(DPD_ASPECT_MAX)} {
  set die_height [expr {($core_width + 2 * $margin) / $::env(DPD_ASPECT_MAX)}]
  set core_height [expr {ceil(($die_height - 2 * $margin) / $row_height) * $row_height}]
}
# Frozen outline
if {[info exists ::env(DPD_FROZEN_CORE)]} {
  puts [format "Outline: derived core %.3f x %.3f um, kept at the frozen %s um" \
    $core_width $core_height $::env(DPD_FROZEN_CORE)]
  lassign $::env(DPD_FROZEN_CORE) core_width core_height
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set utilization [expr {100.0 * $total_area / ($core_width * $core_height)}]

puts [format "Outline: cells %.1f um2 (scan %.1f), macros %.1f um2, band %.2f um" \
  $cell_area $scan_area $macro_area $band_length]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {max($die_width, $die_height) / min($die_width, $die_height)}] $utilization]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
