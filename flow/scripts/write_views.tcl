# Hand-off views of the final layout, one corner and one step a session

set corner $::env(DPD_VIEW_CORNER)
set label [dict get {slow SS fast FF} $corner]
set views $::env(DPD_VIEWS)
set step $::env(DPD_VIEW_STEP)

# One corner a session, because with both loaded the fast model would take the slow
# corner's clock-to-output delays.
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(DPD_VIEW_DB)
read_spef $::env(DPD_VIEW_SPEF)
set ::clock_tree_built 1

# Hand-off SDC of one mode at this corner
# The project SDC counts each port budget from the clock's arrival at a register near the
# mean arrival, through Tcl procedures that only this machine has. The copy for integration
# counts from the clk_dpd or hclk pin instead, with the register's arrival as a number:
# added to an input delay and taken off an output delay, late for -max and early for -min,
# which is how the timer applies a reference pin.
if {$step eq "sdc"} {
  set mode $::env(DPD_VIEW_MODE)
  set project_sdc $::env(DPD_VIEW_SDC)
  source $project_sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::worst_slack_cmd max

  # Late or early arrival of the clock's rising edge at a register clock pin
  proc arrival {pin clock side} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} {
        continue
      }
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
    $paths finish
    if {$found eq ""} {
      error "no clock arrival at [get_full_name $pin]"
    }
    return [sta::time_sta_ui $found]
  }

  set source_file [open $project_sdc]
  set lines [split [read -nonewline $source_file] \n]
  close $source_file
  set output [open $views/urmia_dpd_${mode}_$label.sdc w]
  puts $output "# Urmia-DPD, $mode mode at $label (ps, fF), written by flow/scripts/write_views.tcl from [file tail $project_sdc]"
  set references {}
  foreach line [lrange $lines 1 end] {
    if {[regexp {^source } $line]} {
      continue
    }
    if {[regexp {^# Port budgets against the mean clock arrival} $line]} {
      puts $output "# Port budgets from the clock pins. The specification counts each budget from the"
      puts $output "# clock's arrival at the registers, so an input delay is the budget plus that arrival"
      puts $output "# and an output delay the budget less it (late for -max, early for -min). The arrivals"
      puts $output "# are those of this layout at $label, listed at the end."
      continue
    }
    while {[regexp {\{\*\}\[at_mean_arrival (\S+)\] -(max|min) ([0-9.]+)} $line match clock side budget]} {
      if {![dict exists $references $clock]} {
        set pin [lindex [at_mean_arrival $clock] end]
        dict set references $clock [list [get_full_name $pin] [arrival $pin $clock max] [arrival $pin $clock min]]
      }
      lassign [dict get $references $clock] pin late early
      set arrival [expr {$side eq "max" ? $late : $early}]
      set delay [expr {[string match set_output_delay* $line] ? $budget - $arrival : $budget + $arrival}]
      set line [string map [list $match [format "-clock %s -%s %.1f" $clock $side $delay]] $line]
    }
    if {[string match {*at_mean_arrival*} $line] || [regexp {\$::env|\[exec } $line]} {
      error "hand-off SDC: cannot rewrite '$line'"
    }
    puts $output $line
  }
  puts $output ""
  puts $output "# Arrivals behind the budgets at $label (ps, late and early)"
  dict for {clock reference} $references {
    lassign $reference pin late early
    puts $output [format "#   %-8s %6.1f %6.1f  %s" $clock $late $early $pin]
  }
  close $output
  puts "views: urmia_dpd_${mode}_$label.sdc with budgets from [dict size $references] clocks"
}

# Timing model at this corner, from the functional hand-off SDC without its port driver,
# which the model would otherwise count into every arc
# The model writer drops every output on a clock generated inside the block, so env_data,
# env_valid and env_clk got no arcs. Without the generated clocks clk_dpd runs through the
# gates to the same registers with the same delays, and the model times those outputs from
# clk_dpd. The delays do not depend on the output delays, which only keep the paths timed.
if {$step eq "model"} {
  read_sdc $::env(DPD_VIEW_SDC)
  delete_generated_clock [get_clocks {env_clk clk_half clk_qtr}]
  set_output_delay -clock clk_dpd 0 [get_ports {env_data[*] env_valid env_clk}]
  set_propagated_clock [all_clocks]
  write_timing_model -library_name urmia_dpd_$label -cell_name urmia_dpd $views/urmia_dpd_$label.lib
}

# Abstract LEF
# Every occupied layer is obstructed over the whole die, as the kit's macros are, except
# M7, where the reserved bands stay open for the DAC buses that cross the block.
if {$step eq "model" && $corner eq "slow"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend bands [list [$box xMin] [$box xMax]]
    }
  }
  if {[llength $bands] == 0} {
    error "abstract LEF: no M7 reservation in the database"
  }

  set m7_rects {}
  set x [$die xMin]
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band x0 x1
    if {$x0 > $x} {
      lappend m7_rects [list $x $x0]
    }
    set x [expr {max($x, $x1)}]
  }
  if {$x < [$die xMax]} {
    lappend m7_rects [list $x [$die xMax]]
  }
  set m7_obstruction "    LAYER M7 ;\n"
  foreach rect $m7_rects {
    append m7_obstruction [format "     RECT  %g %g %g %g ;\n" [expr {double([lindex $rect 0]) / $dbu}] \
      [expr {double([$die yMin]) / $dbu}] [expr {double([lindex $rect 1]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  }

  set abstract $views/urmia_dpd.lef.full
  write_abstract_lef -bloat_occupied_layers $abstract
  set abstract_file [open $abstract]
  set text [read $abstract_file]
  close $abstract_file
  file delete $abstract
  if {![regsub {    LAYER M7 ;\n     RECT [^\n]*\n} $text $m7_obstruction text]} {
    error "abstract LEF: no M7 obstruction to cut the reserved bands from"
  }
  set lef [open $views/urmia_dpd.lef w]
  puts -nonewline $lef $text
  close $lef
  puts "views: urmia_dpd.lef with M7 open in [llength $bands] reserved bands"
}
