# Macro band geometry from the core outline and the macro masters, in microns

proc band_geometry {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  set table [$db findMaster fakeram7_256x32]
  set capture [$db findMaster fakeram_256x128]
  set supply [$db findMaster fakeram_256x64]
  set table_count 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $table} {
      incr table_count
    }
  }

  set geometry [dict create]
  dict set geometry taps [expr {$table_count / 4}]
  dict set geometry halo $::env(MACRO_ROWS_HALO_X)
  dict set geometry table_width [expr {double([$table getWidth]) / $dbu}]
  dict set geometry table_height [expr {double([$table getHeight]) / $dbu}]
  dict set geometry capture_width [expr {double([$capture getWidth]) / $dbu}]
  dict set geometry capture_height [expr {double([$capture getHeight]) / $dbu}]
  dict set geometry supply_height [expr {double([$supply getHeight]) / $dbu}]

  set core_x0 [expr {double([$core xMin]) / $dbu}]
  set core_y0 [expr {double([$core yMin]) / $dbu}]
  set core_x1 [expr {double([$core xMax]) / $dbu}]
  set core_y1 [expr {double([$core yMax]) / $dbu}]
  dict set geometry core [list $core_x0 $core_y0 $core_x1 $core_y1]

  # The band spans the core, with a small gap between back-to-back macros and at the core
  # edges, which snapping the macros to the tracks needs. Channels are at least their
  # planned widths, and any core width beyond that is shared equally among them.
  dict with geometry {
    set gap $::env(DPD_MACRO_GAP)
    set macro_length [expr {2 * $taps * $table_width + 2 * $capture_width + ($taps + 2) * $gap}]
    set planned [expr {$macro_length + $taps * $::env(DPD_TAP_CHANNEL) + $::env(DPD_CAPTURE_CHANNEL)}]
    set spare [expr {max(0.0, $core_x1 - $core_x0 - $planned) / ($taps + 1)}]
    set tap_channel [expr {$::env(DPD_TAP_CHANNEL) + $spare}]
    set capture_channel [expr {$::env(DPD_CAPTURE_CHANNEL) + $spare}]
    set tile_width [expr {2 * $table_width + $tap_channel + $gap}]
    set band_length [expr {$taps * $tile_width + 2 * $capture_width + $capture_channel}]
    set stack_pitch [expr {$table_height + $::env(DPD_MACRO_STACK_GAP)}]
    set band_height [expr {$table_height + $stack_pitch}]
  }
  foreach key {tap_channel capture_channel tile_width band_length stack_pitch band_height} {
    dict set geometry $key [set $key]
  }

  # Two thirds of the free height lies south of the band, where most of the logic is,
  # and at least the supply capture with its halos.
  set free [expr {$core_y1 - $core_y0 - $band_height}]
  set south [expr {max(2.0 * $free / 3.0, [dict get $geometry supply_height] + 2 * [dict get $geometry halo])}]
  dict set geometry band_x0 [expr {($core_x0 + $core_x1 - $band_length) / 2.0}]
  dict set geometry band_y0 [expr {$core_y0 + $south}]
  dict set geometry capture_x0 [expr {[dict get $geometry band_x0] + [dict get $geometry taps] * $tile_width}]
  return $geometry
}
