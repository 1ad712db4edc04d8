# M7 reservation: a third of the tracks, in evenly spaced vertical bands, for the DAC buses
# of the other transmit chains that cross this block at the top level

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set tracks [[$block findTrackGrid $layer] getGridX]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set die [$block getDieArea]

# The share is a fraction, and each band gets its part rounded up, so that the bands
# together hold at least that share of the tracks.
set bands $::env(DPD_M7_BANDS)
lassign [split $::env(DPD_M7_RESERVED) /] numerator denominator
set per_band [expr {([llength $tracks] * $numerator + $denominator * $bands - 1) / ($denominator * $bands)}]
set period [expr {double([llength $tracks]) / $bands}]

# Each band blocks whole track cells, centred in its share of the die width.
for {set band 0} {$band < $bands} {incr band} {
  set first [expr {int(round($band * $period + ($period - $per_band) / 2.0))}]
  set x0 [expr {[lindex $tracks $first] - $pitch / 2}]
  set x1 [expr {$x0 + $per_band * $pitch}]
  odb::dbObstruction_create $block $layer $x0 [$die yMin] $x1 [$die yMax]
}

puts "M7 reservation: $bands bands of $per_band tracks, [expr {$bands * $per_band}] of [llength $tracks] tracks"
