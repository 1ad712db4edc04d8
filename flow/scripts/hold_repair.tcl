# Hold repair with one corner loaded, on the tree or the global-routed database
#
# With both corners loaded, the fast corner's divided clocks take slow-corner delays up to their
# divider gate, and hold repair then buffers crossings that no single corner needs. Each stage
# therefore repairs setup with both corners, and hold afterwards in sessions of one corner each.

source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "hold repair: CORNERS must name one corner, not '$corner'"
}
set routed [expr {$::env(DPD_REPAIR_STAGE) eq "grt"}]
set repair [expr {$::env(DPD_REPAIR_OUTPUT) ne "none"}]
load_design $::env(DPD_REPAIR_INPUT).odb $::env(DPD_REPAIR_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Parasitics as the stage estimates them. The tree stage sets the clock wires to M5.
proc estimate {} {
  if {$::routed} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
if {!$routed} {
  set_wire_rc -clock -layer M5
}

proc summary {when} {
  set hold_buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      incr hold_buffers
    }
  }
  set line [format "%s %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f hold_buffers %d" \
    $::env(DPD_REPAIR_STAGE) $::corner $when \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    $hold_buffers]
  puts "HOLD REPAIR $line"
  set file [open $::env(DPD_REPAIR_SUMMARY) a]
  puts $file $line
  close $file
}

estimate
summary entry
if {!$repair} {
  exit
}

# Repair
# As in the global route stage, the resizer reroutes the nets that it changes, and the
# incremental route takes the cells that legalization moves.
repair_timing_helper -hold
if {$routed} {
  global_route -start_incremental
}
detailed_placement
if {$routed} {
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(DPD_REPAIR_OUTPUT).rpt
}
check_placement -verbose
estimate
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
summary exit

orfs_write_db $::env(RESULTS_DIR)/$::env(DPD_REPAIR_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(DPD_REPAIR_OUTPUT).sdc
if {$routed} {
  write_guides $::env(RESULTS_DIR)/route.guide
}
