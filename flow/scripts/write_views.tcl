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

# Timing models at this corner, from the functional hand-off SDC without its port driver,
# which the model would otherwise count into every arc
# The model writer drops every output on a clock generated inside the block, so env_data,
# env_valid and env_clk got no arcs. Without the generated clocks clk_dpd runs through the
# gates to the same registers with the same delays, and the model times those outputs from
# clk_dpd. The delays do not depend on the output delays, which only keep the paths timed.
#
# The model writer sets the SDC's derates aside, and it gives each output a single
# clock-to-output arc, from the output's latest arrival, which a timer uses for hold as well.
# Its arcs therefore carry no on-chip variation, and each output's hold is timed on its slowest
# path. So the writer's model gives only the arcs and the shape of each table over load. Every
# figure in it is replaced by the block's own timing with the SDC's derates in force, with
# the SDC's port drivers and counted from the ports' pins, so that the clock reaches the block
# with a driver's transition and not a step. The late library (urmia_dpd_<corner>.lib) holds
# the outputs' latest arrivals, the early one (urmia_dpd_<corner>_min.lib) their earliest, and
# both hold the same input constraints and clock tree delays.
if {$step eq "model"} {
  read_sdc $::env(DPD_VIEW_SDC)
  delete_generated_clock [get_clocks {env_clk clk_half clk_qtr}]
  set_output_delay -clock clk_dpd 0 [get_ports {env_data[*] env_valid env_clk}]
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # The writer runs before anything times this session: after a timing update it took the
  # outputs' arrivals of that update, with derates and load, instead of its own. It times
  # without the port loads, and the timer keeps each net's reduced parasitics of that timing,
  # which the loads put back afterwards do not reach, so the parasitics are read again.
  set written $::env(DPD_VIEW_WORK)/urmia_dpd_$label.writer.lib
  write_timing_model -library_name urmia_dpd_$label -cell_name urmia_dpd $written
  read_spef $::env(DPD_VIEW_SPEF)
  if {![sta::crpr_enabled]} {
    error "timing model: the launching registers of the outputs are told by their reconvergence pins"
  }

  # Clock of each clock port
  set port_clock {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      dict set port_clock [get_full_name $source] [get_name $clock]
    }
  }

  # Delay from each input's driver to its pin, which the top level times with its own driver:
  # the arrival at the first pin that the input drives, with the SDC's driver less without
  # one. (The timer counts the driver's delay on the wire from the port.)
  proc load_arrivals {} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set arrivals {}
    foreach port [all_inputs] {
      set edges [[lindex [[sta::get_port_pin_error pin $port] vertices] 0] out_edge_iterator]
      if {![$edges has_next]} {
        $edges finish
        continue
      }
      set load [[$edges next] to_pin]
      $edges finish
      foreach rf {rise fall} {
        foreach side {max min} {
          set paths [[lindex [$load vertices] 0] path_iterator $rf $side]
          while {[$paths has_next]} {
            set arrival [sta::time_sta_ui [[$paths next] arrival]]
            set key [list [get_full_name $port] $rf $side]
            if {![dict exists $arrivals $key] || ($side eq "max" ? $arrival > [dict get $arrivals $key] : $arrival < [dict get $arrivals $key])} {
              dict set arrivals $key $arrival
            }
          }
          $paths finish
        }
      }
    }
    return $arrivals
  }
  set undriven [load_arrivals]
  read_sdc $::env(DPD_VIEW_DRIVERS)
  read_spef $::env(DPD_VIEW_SPEF)
  set drive_delays {}
  dict for {key arrival} [load_arrivals] {
    if {[dict exists $undriven $key]} {
      dict set drive_delays $key [expr {$arrival - [dict get $undriven $key]}]
    }
  }
  proc drive_delay {port rf side} {
    if {![dict exists $::drive_delays [list $port $rf $side]]} {
      error "timing model: no arrival from the driver of $port ($rf $side)"
    }
    return [dict get $::drive_delays [list $port $rf $side]]
  }
  set clock_ports {}
  dict for {port clock} $port_clock {
    dict set clock_ports $clock $port
  }
  proc pin_delay {clock edge side} {
    drive_delay [dict get $::clock_ports $clock] [dict get {^ rise v fall} $edge] $side
  }
  set clock_drive {}
  foreach key [lsort [dict keys $drive_delays]] {
    if {[dict exists $port_clock [lindex $key 0]]} {
      lappend clock_drive "$key [format %.2f [dict get $drive_delays $key]]"
    }
  }
  puts "views: clock drivers to the clock pins (ps): [join $clock_drive {, }]"

  # Clock-to-output delays
  # For each output, launching clock edge and output transition, the latest and the earliest
  # arrival at the pin less the edge's time, over the paths launched by a register (with a
  # reconvergence pin) and the clock paths (env_clk)
  proc output_arrivals {} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set arrivals {}
    foreach port [all_outputs] {
      set name [get_full_name $port]
      set vertex [lindex [[sta::get_port_pin_error pin $port] vertices] 0]
      foreach rf {rise fall} {
        foreach side {max min} {
          set paths [$vertex path_iterator $rf $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) (.*)$} [$path tag] -> clock edge rest]
                || !([string match {(clock prop)*} $rest] || [regexp {crpr_pin (\S+)} $rest -> from] && $from ne "null")} {
              continue
            }
            set time [expr {[sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time [dict get {^ rise v fall} $edge]]}]]
              - [pin_delay $clock $edge $side]}]
            set key [list $name $clock $edge $side $rf]
            if {![dict exists $arrivals $key] || ($side eq "max" ? $time > [dict get $arrivals $key] : $time < [dict get $arrivals $key])} {
              dict set arrivals $key $time
            }
          }
          $paths finish
        }
      }
    }
    return $arrivals
  }

  # Clock tree delays: the earliest and latest insertion of each clock, as the writer takes them
  set insertions {}
  foreach clock [all_clocks] {
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 5
    set report [sta::redirect_string_end]
    foreach line [split $report \n] {
      if {[regexp {^\s*(rise|fall) -> (rise|fall)\s*$} $line -> from to]} {
        continue
      }
      if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
        set edge [dict get {rise ^ fall v} $from]
        dict set insertions [list [get_name $clock] $from $to] \
          [list [expr {$early - [pin_delay [get_name $clock] $edge min]}] [expr {$late - [pin_delay [get_name $clock] $edge max]}]]
      }
    }
  }

  # With the SDC's load on each output, then with none. Between the two the wire between the
  # output's driver and its pin adds to the driver's own delay over load, which is all that
  # the writer's tables hold, so each table is corrected along a straight line through both.
  set loads {}
  foreach port [all_outputs] {
    dict set loads [get_full_name $port] [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]
  }
  set arrivals [output_arrivals]
  set_load -pin_load 0 [all_outputs]
  set_load -wire_load 0 [all_outputs]
  read_spef $::env(DPD_VIEW_SPEF)
  set unloaded [output_arrivals]

  # Input constraints
  # With the SDC's generated clocks back, so that each register is captured by its own clock.
  # For each input, input transition and register check, as the writer counts them: setup is
  # the latest data delay from the pin, less the capture clock's earliest delay from its pin,
  # plus the check; hold is the clock's latest delay less the earliest data delay, plus the
  # check. A register on a generated clock adds the amount by which that clock's uncertainty
  # exceeds the uncertainty of the clock at the block's pin, which is all the top level
  # applies. The largest over the registers.
  read_sdc $::env(DPD_VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(DPD_VIEW_SPEF)
  set source [open $::env(DPD_VIEW_SDC)]
  set sdc_text [string map [list "\\\n" " "] [read $source]]
  close $source
  set uncertainties {}
  foreach {- role value clock} [regexp -all -inline {set_clock_uncertainty -(setup|hold) ([-0-9.]+) \[get_clocks (\S+)\]} $sdc_text] {
    dict set uncertainties [list $clock $role] $value
  }
  set masters {}
  foreach line [split $sdc_text \n] {
    if {[regexp {^create_generated_clock .*-name (\S+)} $line -> clock]} {
      if {[regexp -- {-master_clock (\S+)} $line -> master]} {
        dict set masters $clock $master
      } elseif {[regexp -- {-source \[get_ports (\S+)\]} $line -> port] && [dict exists $port_clock $port]} {
        dict set masters $clock [dict get $port_clock $port]
      } else {
        error "timing model: no master of the generated clock $clock in $::env(DPD_VIEW_SDC)"
      }
    }
  }
  proc root {clock} {
    while {[dict exists $::masters $clock]} {
      set clock [dict get $::masters $clock]
    }
    return $clock
  }
  proc uncertainty {clock role} {
    expr {[dict exists $::uncertainties [list $clock $role]] ? [dict get $::uncertainties [list $clock $role]] : 0.0}
  }
  set constraints {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $port_clock $name]} {
      continue
    }
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 10000000 \
          -endpoint_path_count 1] {
        set path [$end path]
        set edge [$end target_clk_edge]
        if {$edge ne "NULL"} {
          set capture [get_name [$edge clock]]
          set transition [$edge transition]
        } elseif {[$end is_path_delay] && [regexp {^\S+ \S+ \S+ (\S+) } [[$path start_path] tag] -> capture]} {
          # a path delay to a pin that no clock checks, counted at the next edge of the
          # input's clock
          set transition ^
        } else {
          continue
        }
        set data [expr {[sta::time_sta_ui [expr {[$path arrival] - [[$path start_path] arrival]}]]
          - [drive_delay $name $rf [$end min_max]]}]
        set clock [root $capture]
        if {[$end is_path_delay]} {
          # A path delay (the resets' set_max_delay) counts from the launching edge and
          # not from the clock at the register, so its constraint comes from its slack: the
          # top level's check at the clock's next edge then gives the same slack.
          set arrival [expr {[sta::time_sta_ui [[$path start_path] arrival]] + [drive_delay $name $rf [$end min_max]]}]
          set slack [sta::time_sta_ui [$end slack]]
          if {[$end min_max] eq "max"} {
            set role setup
            set value [expr {[sta::time_sta_ui [[sta::find_clock $clock] period]] + [pin_delay $clock $transition min]
              - [uncertainty $clock setup] - $arrival - $slack}]
          } else {
            set role hold
            set value [expr {$arrival + $slack - [pin_delay $clock $transition max] - [uncertainty $clock hold]}]
          }
          set value [expr {$value - [uncertainty $capture $role] + [uncertainty $clock $role]}]
        } elseif {[$end min_max] eq "max"} {
          set role setup
          set margin [sta::time_sta_ui [$end margin]]
          set clock_delay [expr {[sta::time_sta_ui [$end target_clk_delay]] - [pin_delay $clock $transition min]}]
          set value [expr {$data - $clock_delay + $margin}]
        } else {
          set role hold
          set margin [sta::time_sta_ui [$end margin]]
          set clock_delay [expr {[sta::time_sta_ui [$end target_clk_delay]] - [pin_delay $clock $transition max]}]
          set value [expr {$clock_delay - $data + $margin}]
        }
        set value [expr {$value + [uncertainty $capture $role] - [uncertainty $clock $role]}]
        set key [list $name $clock $transition $role $rf]
        if {![dict exists $constraints $key] || [dict get $constraints $key] < $value} {
          dict set constraints $key $value
        }
      }
    }
  }

  # Linear in the load, and straight on past the ends of the axis, as the timer reads a table
  proc at_load {axis values load} {
    set last [expr {[llength $axis] - 1}]
    set i 0
    while {$i < $last - 1 && $load > [lindex $axis $i+1]} {
      incr i
    }
    lassign [lrange $axis $i $i+1] x0 x1
    lassign [lrange $values $i $i+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
  }
  proc numbers {text} {
    lmap word [split [string map {" " ""} $text] ,] { expr {double($word)} }
  }

  # The writer's model with the figures replaced, once with the late and once with the early
  # arrivals of the outputs. A table of an output transition that no path of the block
  # reaches at that clock edge is left out, because the writer fills it with 0 less the
  # edge's time.
  set source [open $written]
  set lines [split [read -nonewline $source] \n]
  close $source
  foreach side {max min} {
    set library [expr {$side eq "max" ? "urmia_dpd_$label" : "urmia_dpd_${label}_min"}]
    set other [expr {$side eq "max" ? "urmia_dpd_${label}_min.lib" : "urmia_dpd_$label.lib"}]
    set comment [expr {$side eq "max"
      ? "Urmia-DPD at $label with the block's derates: late clock-to-output arcs, for setup; $other holds the early ones, for hold"
      : "Urmia-DPD at $label with the block's derates: early clock-to-output arcs, for hold; $other holds the late ones, for setup"}]
    set text {}
    set skip 0
    set replaced 0
    set left_out {}
    set shifts {}
    set slopes {}
    set pin ""
    set type ""
    foreach line $lines {
      if {$skip} {
        incr skip [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        continue
      }
      if {[regexp {^library \(} $line]} {
        set line "library ($library) \{"
      } elseif {[regexp {^(\s*)comment\s*:} $line -> indent]} {
        set line "${indent}comment                        : \"$comment\";"
      } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set capacitance 0
      } elseif {[regexp {^\s*capacitance : ([-0-9.]+);} $line -> capacitance]} {
      } elseif {[regexp {^\s*timing\(\) \{} $line]} {
        set related ""
        set type ""
        set sense positive_unate
      } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
      } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      } elseif {[regexp {^\s*timing_sense : (\w+);} $line -> sense]} {
      } elseif {[regexp {^\s*(\w+)\((\w+)\) \{} $line -> table]} {
        set axis {}
        if {$type in {rising_edge falling_edge} && [regexp {^(cell|)_?(rise|fall)(_transition|)$} $table]} {
          regexp {(rise|fall)} $table -> rf
          set key [list $pin [dict get $port_clock $related] [expr {$type eq "rising_edge" ? "^" : "v"}] $side $rf]
          if {![dict exists $arrivals $key]} {
            set skip 1
            if {[string match cell_* $table]} {
              lappend left_out "$pin $type $rf"
            }
            continue
          }
        }
      } elseif {[regexp {^\s*index_1\("([^"]*)"\);} $line -> axis_text]} {
        set axis [numbers $axis_text]
      } elseif {[regexp {^(\s*)values\("([^"]*)"\);} $line -> indent values_text]} {
        set values [numbers $values_text]
        if {$type in {setup_rising setup_falling hold_rising hold_falling}} {
          regexp {^(setup|hold)_(rising|falling)$} $type -> role edge
          regexp {^(rise|fall)_constraint$} $table -> rf
          set key [list $pin [dict get $port_clock $related] [dict get {rising ^ falling v} $edge] $role $rf]
          if {![dict exists $constraints $key]} {
            error "timing model: no $role path from $pin ($rf) to a register at the clock edge of $related"
          }
          set values [list [dict get $constraints $key]]
        } elseif {$type in {rising_edge falling_edge} && [string match cell_* $table]} {
          set load [dict get $loads $pin]
          set shift [expr {[dict get $arrivals $key] - [at_load $axis $values [expr {$capacitance + $load}]]}]
          set slope 0
          if {$load > 0 && [dict exists $unloaded $key]} {
            set shift0 [expr {[dict get $unloaded $key] - [at_load $axis $values $capacitance]}]
            set slope [expr {($shift - $shift0) / $load}]
          }
          set values [lmap value $values x $axis { expr {$value + $shift + $slope * ($x - $capacitance - $load)} }]
          lappend shifts $shift
          lappend slopes $slope
        } elseif {$type in {min_clock_tree_path max_clock_tree_path} && $sense eq "positive_unate"} {
          regexp {^cell_(rise|fall)$} $table -> rf
          set key [list [dict get $port_clock $pin] $rf $rf]
          if {![dict exists $insertions $key]} {
            error "timing model: no clock latency of $pin ($rf)"
          }
          set values [list [lindex [dict get $insertions $key] [expr {$type eq "min_clock_tree_path" ? 0 : 1}]]]
        } elseif {![string match *_transition $table]} {
          error "timing model: no figure with derates for $table of $pin ($type $sense)"
        }
        if {![string match *_transition $table]} {
          incr replaced
        }
        set line "${indent}values(\"[join [lmap value $values { format %.5f $value }] ,]\");"
      }
      lappend text $line
    }
    set output [open $views/$library.lib w]
    puts $output [join $text \n]
    close $output
    set shifts [lsort -real $shifts]
    set slopes [lsort -real $slopes]
    puts [format "views: %s.lib with %d figures of the block with derates, clock-to-output %+.1f to %+.1f ps from the writer's at the SDC's load and %+.2f to %+.2f ps/fF over load, %d tables left out: %s" \
      $library $replaced [lindex $shifts 0] [lindex $shifts end] [lindex $slopes 0] [lindex $slopes end] [llength $left_out] [join $left_out ", "]]
  }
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
