# Placed database against the floorplan and scan targets
#
# Run through the flow (make check-floorplan), which gives the database in DPD_CHECK_DB and
# the flow's settings in the environment. Prints PASS or FAIL for each check and exits 1 on
# any failure.

read_db $::env(DPD_CHECK_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc verdict {check problems summary} {
  global failures
  if {[llength $problems] == 0} {
    puts "PASS $check: $summary"
    return
  }
  incr failures
  puts "FAIL $check: $summary"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  if {[llength $problems] > 20} {
    puts "  ... [expr {[llength $problems] - 20}] more"
  }
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Utilization and aspect ratio
# Filler and decap cells of the routed layout are not counted.
proc is_fill {master} {
  regexp {^(FILLER|DECAP)} [$master getName]
}

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_fill $master]} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
set aspect [expr {double(max([$die dx], [$die dy])) / min([$die dx], [$die dy])}]
set lowest [expr {$::env(DPD_UTILIZATION) - $::env(DPD_UTILIZATION_SHRINK)}]
set highest [expr {$::env(DPD_UTILIZATION) + $::env(DPD_UTILIZATION_GROWTH)}]
set problems {}
if {$utilization < $lowest || $utilization > $highest} {
  lappend problems [format "utilization %.1f%% outside %.1f%% to %.1f%%" $utilization $lowest $highest]
}
if {$aspect < $::env(DPD_ASPECT_MIN) || $aspect > $::env(DPD_ASPECT_MAX)} {
  lappend problems [format "die aspect %.3f outside %s to %s" $aspect $::env(DPD_ASPECT_MIN) $::env(DPD_ASPECT_MAX)]
}
verdict utilization $problems [format "%.1f%% of a %.2f x %.2f um core, die aspect %.3f" \
  $utilization [um [$core dx]] [um [$core dy]] $aspect]

# SLVT share of the standard cells other than fill and taps
set counted 0
set slvt 0
foreach cell $cells {
  set master [$cell getMaster]
  if {[is_fill $master] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr counted
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set problems {}
if {$counted == 0} {
  lappend problems "no standard cells"
} else {
  set share [expr {100.0 * $slvt / $counted}]
  if {$share > $::env(DPD_SLVT_MAX)} {
    lappend problems [format "SLVT share %.1f%% over %s%%" $share $::env(DPD_SLVT_MAX)]
  }
}
verdict slvt_share $problems [format "%d of %d cells SLVT" $slvt $counted]

# Keep-outs: no row, and no legalized cell, within the halo of a macro. After global
# placement (DPD_CHECK_STAGE global) cells are not legal yet, so only the rows are judged.
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set judge_cells [expr {![info exists ::env(DPD_CHECK_STAGE)] || $::env(DPD_CHECK_STAGE) ne "global"}]
set problems {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      lappend problems "row [$row getName] inside the halo of [$macro getName]"
    }
  }
  if {!$judge_cells} {
    continue
  }
  foreach cell $cells {
    if {![$cell isPlaced]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      lappend problems "[$cell getName] inside the halo of [$macro getName]"
    }
  }
}
set judged [expr {$judge_cells ? "rows and cells" : "rows only, cells not legalized yet"}]
verdict halo $problems "[llength $macros] macros with $::env(MACRO_ROWS_HALO_X) um halos, $judged"

# Pin sides
set sides {
  left   {clk_dpd rst_n tx_*}
  right  {dac_* env_*}
  bottom {fb_* test_mode scan_*}
  top    {hclk hresetn ahb_*}
}
set problems {}
set placed_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  if {$side eq ""} {
    lappend problems "$name has no planned edge"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend problems "$name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set actual ""
  if {[$box xMin] <= [$die xMin]} { set actual left }
  if {[$box xMax] >= [$die xMax]} { set actual right }
  if {[$box yMin] <= [$die yMin]} { set actual bottom }
  if {[$box yMax] >= [$die yMax]} { set actual top }
  if {$actual ne $side} {
    lappend problems "$name on the [expr {$actual eq "" ? "inside" : $actual}] edge, planned $side"
  }
  incr placed_pins
}
verdict pin_side $problems "$placed_pins pins on their planned edges"

# Macro orientation: signal pins face the channel of their tile
set problems {}
foreach macro $macros {
  set name [$macro getName]
  set master [[$macro getMaster] getName]
  if {[regexp {u_ram_even\d\.u_macro$} $name] || [string match *u_ram_out.u_macro $name] \
      || [string match *u_ram_supply.u_macro $name]} {
    set facing east
  } else {
    set facing west
  }
  set box [$macro getBBox]
  set pin_x {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      lappend pin_x [[$iterm getBBox] xMin]
    }
  }
  set pin_x [lsort -integer -unique $pin_x]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$facing eq "east" && [lindex $pin_x 0] < $middle} {
    lappend problems "$name ($master, [$macro getOrient]) has its pins west, planned east"
  }
  if {$facing eq "west" && [lindex $pin_x end] > $middle} {
    lappend problems "$name ($master, [$macro getOrient]) has its pins east, planned west"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$macro getPlacementStatus], not fixed"
  }
}
verdict macro_orientation $problems "[llength $macros] macros face their channels"

# Scan flops: every DFFHQN outside the reset synchronizers and sequencer is an SDFH
set scan 0
set problems {}
set excluded_problems {}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $cells {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set excluded 0
  foreach pattern $::env(DPD_SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  set is_scan [string match SDFH* $master]
  if {$excluded && $is_scan} {
    lappend excluded_problems "$name is a scan flop ($master)"
  }
  if {!$excluded && [string match DFFHQN* $master]} {
    lappend problems "$name is a plain flop ($master)"
  }
  if {$is_scan} {
    incr scan
    # SE reaches scan_en through buffers only.
    set net [[$inst findITerm SE] getNet]
    while {$net ne "NULL" && $net ne $scan_enable} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set net NULL
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL"} {
      lappend problems "$name SE does not reach scan_en"
    }
  }
}
if {$scan == 0} {
  lappend problems "no scan flops"
}
verdict scan_flops $problems "$scan scan flops"

set reset_flops 0
foreach inst $cells {
  foreach pattern $::env(DPD_SCAN_EXCLUDE) {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
      incr reset_flops
      break
    }
  }
}
if {$reset_flops == 0} {
  lappend excluded_problems "no reset synchronizer or sequencer cell matches $::env(DPD_SCAN_EXCLUDE)"
}
verdict scan_exclusion $excluded_problems "$reset_flops reset synchronizer and sequencer cells stay off scan"

# Routing layers: signals from MIN_ROUTING_LAYER to MAX_ROUTING_LAYER, pins among them
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set problems {}
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
  lappend problems "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), planned M2 to M7"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $lowest || $level > $highest} {
        lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      if {[$layer getRoutingLevel] > $highest} {
        lappend problems "net [$net getName] routed on [$layer getName]"
        break
      }
    }
  }
}
verdict routing_layers $problems "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

# M7 reservation: blocked tracks, evenly spaced bands, power only as pads under M8
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
set problems {}
set blocked 0
foreach band $bands {
  lassign $band x0 x1 y0 y1
  if {$y0 > [$die yMin] || $y1 < [$die yMax]} {
    lappend problems "band at [um $x0] um does not span the die"
  }
  foreach track $tracks {
    if {$track > $x0 && $track < $x1} {
      incr blocked
    }
  }
}
set share [expr {[llength $tracks] ? double($blocked) / [llength $tracks] : 0.0}]
lassign [split $::env(DPD_M7_RESERVED) /] numerator denominator
if {$blocked * $denominator < [llength $tracks] * $numerator} {
  lappend problems [format "%d of %d M7 tracks reserved, under %s of them" \
    $blocked [llength $tracks] $::env(DPD_M7_RESERVED)]
}
if {[llength $bands] != $::env(DPD_M7_BANDS)} {
  lappend problems "[llength $bands] bands, planned $::env(DPD_M7_BANDS)"
} elseif {[llength $bands] > 1} {
  set period [expr {double([$die dx]) / [llength $bands]}]
  set index 0
  foreach band $bands {
    lassign $band x0 x1
    set centre [expr {($x0 + $x1) / 2.0 - [$die xMin]}]
    if {abs($centre - ($index + 0.5) * $period) > 0.02 * $period} {
      lappend problems "band $index centred at [um $centre] um, planned [um [expr {($index + 0.5) * $period}]] um"
    }
    incr index
  }
}
foreach net_name {VDD VSS} {
  set covers {}
  set m7_shapes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      switch [[$sbox getTechLayer] getName] {
        M7 { lappend m7_shapes $sbox }
        M8 { lappend covers $sbox }
      }
    }
  }
  foreach shape $m7_shapes {
    foreach band $bands {
      lassign $band x0 x1
      if {[$shape xMin] < $x1 && [$shape xMax] > $x0} {
        lappend problems "$net_name M7 shape at [um [$shape xMin]] um inside a reserved band"
      }
    }
    set covered 0
    foreach cover $covers {
      if {[$shape xMin] >= [$cover xMin] && [$shape xMax] <= [$cover xMax] \
          && [$shape yMin] >= [$cover yMin] && [$shape yMax] <= [$cover yMax]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend problems "$net_name M7 shape at ([um [$shape xMin]], [um [$shape yMin]]) um is not a pad under M8"
    }
  }
}
verdict m7_reservation $problems [format "%d bands, %d of %d M7 tracks (%.1f%%)" \
  [llength $bands] $blocked [llength $tracks] [expr {100 * $share}]]

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
