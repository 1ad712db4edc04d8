# ECO round on the routed database: repair, legalize and route globally what changed
#
# A round runs in phases, each a session of its own (DPD_ECO_PHASE):
#   all     the clock round's repair, legalization and global route in one session
#   setup   the timing round's setup and slew repair, both corners loaded
#   hold    hold repair with the one corner that CORNERS names, in the mode that
#           DPD_ECO_REPAIR_MODE names (func, or scan for the scan mode's SDC)
#   finish  legalization of what the phases before changed, and global route
# Hold is repaired one corner a session because, with both corners loaded, the fast corner's
# divided clocks take slow-corner delays up to their divider gate, and hold repair then buffers
# crossings into clk_qtr and clk_half that no single corner needs.

source $::env(SCRIPTS_DIR)/load.tcl
set phase $::env(DPD_ECO_PHASE)
set step $::env(DPD_ECO_STEP)
set input [dict get {all 6_final setup 6_final hold "" finish 6_0_eco_hold} $phase]
if {$phase eq "hold"} {
  set input $::env(DPD_ECO_INPUT)
}
set mode func
if {[info exists ::env(DPD_ECO_REPAIR_MODE)]} {
  set mode $::env(DPD_ECO_REPAIR_MODE)
}
if {$mode ni {func scan} || ($mode eq "scan" && $phase ne "hold")} {
  error "eco: no $phase phase in mode $mode"
}
set ::eco_mode $mode

# The corners that CORNERS names, the database and the source's extracted parasitics
# Nets that an earlier phase changed keep the source's parasitics where their names remain,
# and new nets are estimated by the resizer.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {$phase in {all setup}} {
  read_db $::env(DPD_ECO_SOURCE)/$input.odb
} else {
  read_db $::env(RESULTS_DIR)/$input.odb
}
set spef $::env(DPD_ECO_SOURCE)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# The SDC measures the port budgets from the built tree, and the parasitics are read again
# after it because the timer keeps the reduced nets that it built for that measurement.
set ::clock_tree_built 1
if {$mode eq "scan"} {
  # Scan mode as sign-off reads it. test_mode holds each divider gate's test enable at 1,
  # which the timer is told to release, as in the flow's scan-mode reports.
  source $::env(DPD_ROOT)/constraints/urmia_dpd_scan.sdc
  set_propagated_clock [all_clocks]
  source $::env(DPD_ROOT)/scripts/divided_clocks.tcl
  puts "eco: scan mode, test enable released on [trace_divided_clocks]"
} else {
  source $::env(DPD_FLOW_SDC)
  set_propagated_clock [all_clocks]
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Repair settings as in the flow
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

proc report_slack {when} {
  foreach corner $::env(CORNERS) {
    set setup [worst_slack -corner $corner -max]
    set hold [worst_slack -corner $corner -min]
    puts [format "eco: %s, %s corner, %s mode, worst setup %.1f ps, worst hold %.1f ps" \
      $when $corner $::eco_mode $setup $hold]
  }
}

proc report_vt {when block} {
  set counts {R 0 L 0 SL 0}
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[regexp {_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set line "eco: $when, $cells cells"
  dict for {vt count} $counts {
    append line [format ", %s %d (%.1f%%)" $vt $count [expr {100.0 * $count / $cells}]]
  }
  puts $line
}

proc instance_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set box [$mterm getBBox]
    lappend shapes [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $shapes
}

set db [ord::get_db]
set block [ord::get_db_block]
report_slack "$phase phase, before repair"
report_vt "$phase phase, before repair" $block

# Fillers make room for new and resized cells, and are placed again at the end.
if {$phase in {all setup}} {
  remove_fillers
}

# The incremental global route is started ahead of every change. On the routed database the
# resizer's buffer removal stopped with RSZ-0074 (no global route of the whole net), and
# without that start its pin swap and sizing crashed in the global router's callbacks.
global_route -start_incremental
source $::env(DPD_FLOW)/scripts/eco_clock.tcl

# Hold phase: one corner
if {$phase eq "hold"} {
  repair_timing -hold -hold_margin $::env(DPD_ECO_HOLD_MARGIN) -setup_margin $::env(DPD_ECO_SETUP_MARGIN) \
    -verbose
  report_slack "$phase phase, after repair, new nets estimated"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$::env(CORNERS).rpt
  orfs_write_db $::env(RESULTS_DIR)/$::env(DPD_ECO_OUTPUT).odb
  exit
}

# Clock round: branches balanced on extracted arrivals
if {$phase eq "finish"} {
  report_vt "before legalization" $block
} elseif {$step eq "clock"} {
  set clock_counts [eco_clock::plan $block $::env(DPD_ECO_SKEW_GOAL)]
  set clock_buffers [eco_clock::apply $block $clock_counts [$db findMaster $::env(DPD_CLOCK_BUFFER)]]
  puts "eco: $clock_buffers clock delay buffers added"
} elseif {$step eq "timing"} {
  eco_clock::plan $block inf

  # Timing round: setup, then slew, then hold in the phases that follow
  if {$phase ne "setup"} {
    error "eco: the timing round runs in phases, not in phase $phase"
  }

  # Setup is repaired by Vt swap and sizing only. Rebuffering and cloning would move more wires
  # than an ECO should.
  repair_timing -setup -setup_margin $::env(DPD_ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering \
    -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -verbose
  report_slack "after setup repair, new nets estimated"

  # Slew is repaired in the tree and global route stages, not here: on run full-2's routed
  # database repair_design stopped with RSZ-0074 (no global route of a whole net), as buffer
  # removal does.

  # Nets over the slew limit
  # On the release run's layout a 105-load select net held the slew limit with margin after
  # global route and broke it at FF once routed (326 ps against 320). Its wire, not its driver,
  # sets the slew, and the resizer's design repair stops here (RSZ-0074). The loads of each such
  # net are split by position, and the far half gets a copy of the driver at its centre.
  set slew_report $::env(REPORTS_DIR)/eco_slew_before.rpt
  report_check_types -max_slew -violators > $slew_report
  set slew_nets {}
  set file [open $slew_report]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      dict set slew_nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
    }
  }
  close $file
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set split 0
  dict for {name ignored} $slew_nets {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      }
    }
    if {$driver eq "" || [llength $loads] < 8} {
      puts "eco: $name is over the slew limit and is left as it is"
      continue
    }
    set far [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
    set x 0
    set y 0
    foreach load $far {
      set x [expr {$x + [lindex $load 0]}]
      set y [expr {$y + [lindex $load 1]}]
    }
    set x [expr {$x / double([llength $far]) / $dbu}]
    set y [expr {$y / double([llength $far]) / $dbu}]
    insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins [lmap load $far {lindex $load 2}] \
      -location [list $x $y] -buffer_name eco_slew_$split -net_name eco_slew_net_$split
    puts [format "eco: %s split, %d of %d loads moved to a new buffer eco_slew_%d* at (%.1f, %.1f)" $name \
      [llength $far] [llength $loads] $split $x $y]
    incr split
  }
} else {
  error "eco: unknown step $step"
}
report_vt "$phase phase, after repair" $block
if {$phase eq "setup"} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_setup.rpt
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_setup.odb
  exit
}

# State of the source layout, against which changes are found. Its fillers are gone from this
# one, and nothing else is removed.
set source_db [odb::dbDatabase_create]
odb::read_db $source_db $::env(DPD_ECO_SOURCE)/6_final.odb
set source_block [[$source_db getChip] getBlock]
set before_state [instance_state $source_block]
set before_pins [net_pins $source_block]

# New cells, and cells whose new master has another footprint
# A Vt swap keeps the layout of the cell, so its wires stay.
set changed {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_state $name]} {
    dict set changed $name 1
    continue
  }
  set before [$db findMaster [lindex [dict get $before_state $name] 0]]
  if {$before eq [$inst getMaster]} {
    continue
  }
  if {[footprint $before] eq [footprint [$inst getMaster]]} {
    incr swapped
  } else {
    dict set changed $name 1
  }
}
puts "eco: $swapped cells swapped in place, [dict size $changed] new or resized cells"

# Legalization
# Every other cell is locked, so that only new and resized cells move.
set unlocked {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {[dict exists $changed [$inst getName]] || $status ne "PLACED"} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend unlocked $inst
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
check_placement

# A locked cell that moved would leave its wires behind.
set after_state [instance_state $block]
dict for {name state} $after_state {
  if {[dict exists $changed $name]} {
    continue
  }
  if {[lrange [dict get $before_state $name] 1 2] ne [lrange $state 1 2]} {
    error "eco: $name moved although it was locked"
  }
}

# Nets to reroute: those of new and resized cells, and those whose pins changed
set after_pins [net_pins $block]
set reroute {}
dict for {name pins} $after_pins {
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins} {
    dict set reroute $name 1
  }
}
dict for {name ignored} $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] 1
    }
  }
}
puts "eco: [dict size $reroute] nets to reroute"
set list [open $::env(RESULTS_DIR)/eco_reroute_nets.txt w]
puts -nonewline $list [join [dict keys $reroute] \n]
close $list

# Incremental global route
dict for {name ignored} $reroute {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

orfs_write_db $::env(RESULTS_DIR)/6_0_eco_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
