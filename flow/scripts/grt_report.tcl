# Timing, design rules and size of a global-routed database at one corner

source $::env(SCRIPTS_DIR)/load.tcl
if {[llength $::env(CORNERS)] != 1} {
  puts "GRT REPORT FAIL: CORNERS must name one corner, not '$::env(CORNERS)'"
  exit 1
}
load_design $::env(DPD_REPORT_DB) $::env(DPD_REPORT_SDC)
estimate_parasitics -global_routing

puts "Global route report: [file tail $::env(RESULTS_DIR)]/$::env(DPD_REPORT_DB), corner $::env(CORNERS)"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -digits 1
report_check_types -max_slew -violators -digits 1 > $::env(REPORTS_DIR)/$::env(DPD_REPORT_STEM)_slew.rpt
report_design_area

# Hold buffers, cells and nets above the fanout limit
set block [ord::get_db_block]
set hold_buffers 0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {![string match TAPCELL* [$master getName]]} {
    incr cells
  }
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr hold_buffers
  }
}
set limit $::env(DPD_FANOUT_LIMIT)
set signal_over 0
set clock_over 0
set largest 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > $limit} {
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_over
    } else {
      incr signal_over
    }
  }
  if {[$net getSigType] ne "CLOCK" && $loads > $largest} {
    set largest $loads
  }
}

puts [format "GRT REPORT %s corner %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" \
  $::env(DPD_REPORT_STEM) $::env(CORNERS) \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
# The slew slack comes back in ps already, unlike the path slacks above.
puts [format "GRT REPORT %s corner %s slew_violations %d cap_violations %d slew_slack %.1f" \
  $::env(DPD_REPORT_STEM) $::env(CORNERS) [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_slew_check_slack]]
puts [format "GRT REPORT %s cells %d macros %d hold_buffers %d fanout_limit %d signal_nets_over %d clock_nets_over %d largest_signal_fanout %d" \
  $::env(DPD_REPORT_STEM) $cells $macros $hold_buffers $limit $signal_over $clock_over $largest]
