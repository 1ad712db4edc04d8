# Timing paths among clk_dpd, clk_half and clk_qtr at one corner, each with its class and the SDC's reason

foreach name {DPD_CROSSING_DB DPD_CROSSING_SPEF DPD_CROSSING_SDC DPD_CROSSING_CORNER DPD_CROSSING_LIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CROSSING REPORT FAIL: $name is not set"
    exit 1
  }
}
foreach name {DPD_CROSSING_DB DPD_CROSSING_SPEF DPD_CROSSING_SDC} {
  if {![file exists $::env($name)]} {
    puts "CROSSING REPORT FAIL: $name names no file ($::env($name))"
    exit 1
  }
}
set corner $::env(DPD_CROSSING_CORNER)
set library_variable "[string toupper $corner]_LIB_FILES"
if {![info exists ::env($library_variable)]} {
  puts "CROSSING REPORT FAIL: no $library_variable for corner $corner"
  exit 1
}
set sdc $::env(DPD_CROSSING_SDC)

# Exceptions as the SDC sets them, each with the file and line where it ends
# OpenSTA finds the SDC line by reading the command of each frame as a list, so the
# recording procedure keeps its own lines free of argument expansion.
set exceptions {}
proc record_exception {command args} {
  global exceptions
  set file [sta::sdc_filename]
  set line [sta::sdc_file_line]
  lappend exceptions [list $command $file $line $args]
  set call [linsert $args 0 ::sdc_$command]
  uplevel 1 $call
}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  rename ::$command ::sdc_$command
  interp alias {} ::$command {} record_exception $command
}

# Design at one corner, with extracted parasitics and the SDC's derates
foreach library $::env($library_variable) {
  read_liberty $library
}
read_db $::env(DPD_CROSSING_DB)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(DPD_CROSSING_SPEF)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

source [file join [file dirname [info script]] divided_clocks.tcl]
set released [trace_divided_clocks]

set failures {}
proc failure {kind text} {
  global failures
  lappend failures [list $kind $text]
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

set synchronous {clk_dpd clk_half clk_qtr}
foreach clock $synchronous {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    puts "CROSSING REPORT FAIL: the SDC defines no clock $clock"
    exit 1
  }
}

# Reason of each exception: the comment block above its command. Variable definitions
# between the comment and the command belong to the exception and are stepped over.
set sdc_lines {}
proc file_lines {file} {
  global sdc_lines
  if {![dict exists $sdc_lines $file]} {
    set stream [open $file]
    dict set sdc_lines $file [split [read $stream] "\n"]
    close $stream
  }
  return [dict get $sdc_lines $file]
}

proc statement_start {lines index} {
  while {$index > 0 && [string index [lindex $lines $index-1] end] eq "\\"} {
    incr index -1
  }
  return $index
}

proc exception_reason {file line} {
  set lines [file_lines $file]
  set index [statement_start $lines [expr {$line - 1}]]
  set text [string trim [join [lrange $lines $index [expr {$line - 1}]] " "]]
  set above [expr {$index - 1}]
  while {$above >= 0} {
    set start [statement_start $lines $above]
    if {[regexp {^\s*set\s} [lindex $lines $start]]} {
      set above [expr {$start - 1}]
    } else {
      break
    }
  }
  set comment {}
  while {$above >= 0 && [regexp {^\s*#\s?(.*)$} [lindex $lines $above] -> words]} {
    set comment [linsert $comment 0 [string trim $words]]
    incr above -1
  }
  return [list [expr {$index + 1}] [regsub -all {\s+} $text " "] [join $comment " "]]
}

# Objects of an exception, by kind and name
proc object_keys {objects} {
  set keys {}
  foreach object $objects {
    if {![regexp {_p_\w+$} $object]} {
      set found [get_clocks -quiet $object]
      foreach finder {get_ports get_cells get_pins} {
        if {[llength $found] == 0} {
          set found [$finder -quiet $object]
        }
      }
      if {[llength $found] == 0} {
        error "exception object $object matches nothing"
      }
      dict for {key value} [object_keys $found] {
        dict set keys $key 1
      }
      continue
    }
    switch [sta::object_type $object] {
      Clock { dict set keys clock:[get_name $object] 1 }
      Instance { dict set keys instance:[get_full_name $object] 1 }
      Pin - Port { dict set keys pin:[get_full_name $object] 1 }
      Net {
        foreach pin [get_pins -of_objects $object] {
          dict set keys pin:[get_full_name $pin] 1
        }
      }
      default { error "exception object of kind [sta::object_type $object] is not read" }
    }
  }
  return $keys
}

# Each exception as a dict: type, value, checks it covers, from and to keys, place and reason
set rules {}
foreach entry $exceptions {
  lassign $entry command file line arguments
  lassign [exception_reason $file $line] first text reason
  set rule [dict create command $command type [dict get {set_false_path false set_multicycle_path multicycle \
    set_max_delay {max delay} set_min_delay {min delay}} $command] value "" from {} to {} \
    place "[file tail $file]:$first" text $text reason $reason]
  set checks {max min}
  set edge_shift ""
  set reference end
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -regexp -- $word {
      {^-setup$} { set checks max; set edge_shift setup }
      {^-hold$} { set checks min; set edge_shift hold }
      {^-start$} { set reference start }
      {^-end$} { set reference end }
      {^-(ignore_clock_latency|reset_path|rise|fall)$} {}
      {^-comment$} { incr i }
      {^-(rise_|fall_)?from$} { dict set rule from [dict merge [dict get $rule from] [object_keys [lindex $arguments [incr i]]]] }
      {^-(rise_|fall_)?to$} { dict set rule to [dict merge [dict get $rule to] [object_keys [lindex $arguments [incr i]]]] }
      {^-(rise_|fall_)?through$} {
        puts "CROSSING REPORT FAIL: [dict get $rule place] uses -through, which this report does not match"
        exit 1
      }
      {^-} {
        puts "CROSSING REPORT FAIL: [dict get $rule place] has an option that this report does not read: $word"
        exit 1
      }
      default { dict set rule value $word }
    }
  }
  if {$command eq "set_max_delay"} {
    set checks max
  } elseif {$command eq "set_min_delay"} {
    set checks min
  } elseif {$command eq "set_multicycle_path" && $edge_shift eq "setup"} {
    # A setup multiplier moves the hold check with it, unless a hold multiplier is given.
    set checks {max min}
  }
  dict set rule checks $checks
  dict set rule edge_shift $edge_shift
  dict set rule reference $reference
  lappend rules $rule
  if {$reason eq ""} {
    failure reason "[dict get $rule place] has no comment above it: [dict get $rule text]"
  }
}

# Exception that applies to one launch and capture register, ranked as SDC ranks them:
# a false path over a delay over a multicycle path, then a register or pin over a clock.
# Between equals the later line is taken.
proc match_score {keys clock instance pins} {
  if {[dict size $keys] == 0} {
    return 0
  }
  if {[dict exists $keys instance:$instance]} {
    return 2
  }
  foreach pin $pins {
    if {[dict exists $keys pin:$pin]} {
      return 2
    }
  }
  if {[dict exists $keys clock:$clock]} {
    return 1
  }
  return -1
}

proc applied_rule {check launch start_instance start_pins capture end_instance end_pin} {
  global rules
  set best -1
  set best_rank -1
  set index 0
  foreach rule $rules {
    if {$check in [dict get $rule checks]} {
      set from [match_score [dict get $rule from] $launch $start_instance $start_pins]
      set to [match_score [dict get $rule to] $capture $end_instance [list $end_pin]]
      if {$from >= 0 && $to >= 0} {
        set strength [dict get {false 3 {max delay} 2 {min delay} 2 multicycle 1} [dict get $rule type]]
        if {$check eq "min" && [dict get $rule edge_shift] eq "setup"} {
          set strength 0
        }
        set rank [expr {$strength * 1000000 + ($from + $to) * 100000 + $index}]
        if {$rank > $best_rank} {
          set best $index
          set best_rank $rank
        }
      }
    }
    incr index
  }
  return $best
}

proc rule_class {index check} {
  global rules
  if {$index < 0} {
    return single-cycle
  }
  set rule [lindex $rules $index]
  set type [dict get $rule type]
  if {$type eq "false"} {
    return false
  }
  if {$type eq "multicycle"} {
    return [string trim "multicycle [dict get $rule value] [dict get $rule edge_shift]"]
  }
  return "$type [dict get $rule value]"
}

proc rule_place {index} {
  global rules
  expr {$index < 0 ? "no exception" : [dict get [lindex $rules $index] place]}
}

# Clock of each register and macro: the clocks whose rising edge reaches its clock pin
# as a propagated clock. The timer's own list of clocks at a pin also holds clk_dpd behind
# the divider gates, which launches nothing there.
sta::worst_slack_cmd max
set register_clocks {}
foreach pin [all_registers -clock_pins] {
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [[$paths next] tag] -> clock]} {
      dict set register_clocks [get_full_name [$pin instance]] $clock 1
    }
  }
  $paths finish
}

proc clocks_at {pin} {
  global register_clocks
  set instance [get_full_name [$pin instance]]
  expr {[dict exists $register_clocks $instance] ? [dict keys [dict get $register_clocks $instance]] : {}}
}

set instance_pins {}
proc start_pins {instance} {
  global instance_pins
  set name [get_full_name $instance]
  if {![dict exists $instance_pins $name]} {
    dict set instance_pins $name [lmap pin [get_pins -of_objects $instance] { get_full_name $pin }]
  }
  return [dict get $instance_pins $name]
}

# Connections are traced through arcs that the SDC disables, so that a disabled crossing
# shows as unconstrained, and not through logic that a constant blocks.

# Registers of one clock that reach an endpoint, grouped by the exception that applies
set fanin_starts {}
proc register_starts {end_pin check launch capture} {
  global fanin_starts
  set end_name [get_full_name $end_pin]
  if {![dict exists $fanin_starts $end_name]} {
    dict set fanin_starts $end_name [sta::find_fanin_pins [list $end_pin] 1 1 0 0 1 0]
  }
  set end_instance [get_full_name [$end_pin instance]]
  set groups {}
  foreach pin [dict get $fanin_starts $end_name] {
    if {[$pin is_top_level_port] || $launch ni [clocks_at $pin]} {
      continue
    }
    set instance [$pin instance]
    set rule [applied_rule $check $launch [get_full_name $instance] [start_pins $instance] \
      $capture $end_instance $end_name]
    dict lappend groups $rule $pin
  }
  return $groups
}

# Endpoints of each clock: data, scan and enable pins of its registers and macros
set captured_by {}
foreach pin [all_registers -data_pins] {
  dict set captured_by [get_full_name $pin] [clocks_at $pin]
}
set launched_by {}
foreach pin [all_registers -output_pins] {
  foreach clock [clocks_at $pin] {
    dict lappend launched_by $clock $pin
  }
}

# Paths from each clock to each other one, worst first at every endpoint. Paths that start
# or end at a port are left to the port budgets.
puts "Crossing report: corner $corner, [file tail $sdc], parasitics from $::env(DPD_CROSSING_SPEF)"
foreach pin $released {
  puts "info $pin held at 0 in the timer, so that its gate passes the rising edge"
}
dict for {clock entry} [gated_clock_latencies] {
  lassign $entry source latency
  if {$latency eq "" || $latency <= 0} {
    failure source "$clock has no rising arrival through $source"
  }
}

# A path end is read at once, since the next search of the timer frees it.
proc path_record {end} {
  set start [get_property $end startpoint]
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set edges [regexp -all -inline -line {^[ \t]*\S+[ \t]+(-?[0-9.]+)[ \t]+clock \S+ \((rise|fall) edge\)} $text]
  dict create slack [$end slack] path_delay [$end is_path_delay] unconstrained [$end is_unconstrained] \
    edges [lmap {line time edge} $edges { list $time $edge }] \
    launch [get_name [get_property $end startpoint_clock]] capture [get_name [$end target_clk]] \
    start [expr {[$start is_top_level_port] ? [get_full_name $start] : [get_full_name [$start instance]]}] \
    start_pin $start end_pin [get_property $end endpoint]
}

set worst_paths {}
foreach check {max min} {
  foreach launch $synchronous {
    foreach capture $synchronous {
      if {$launch ne $capture} {
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $check \
          -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        dict set worst_paths $check $launch $capture [lmap end $ends { path_record $end }]
      }
    }
  }
}

set rows {}
set timed {}
set port_ends 0
dict for {check by_launch} $worst_paths {
  dict for {launch by_capture} $by_launch {
    dict for {capture records} $by_capture {
      foreach record $records {
        set end_pin [dict get $record end_pin]
        if {[$end_pin is_top_level_port]} {
          incr port_ends
          continue
        }
        set end_name [get_full_name $end_pin]
        set groups [register_starts $end_pin $check $launch $capture]
        if {[dict size $groups] == 0} {
          incr port_ends
          continue
        }
        set start [dict get $record start_pin]
        set worst_rule ""
        if {![$start is_top_level_port]} {
          set instance [$start instance]
          set worst_rule [applied_rule $check $launch [get_full_name $instance] [start_pins $instance] \
            $capture [get_full_name [$end_pin instance]] $end_name]
        }
        dict for {rule pins} $groups {
          if {$rule eq $worst_rule} {
            set found $record
          } else {
            set found [lmap end [find_timing_paths -from $pins -to $end_pin -path_delay $check \
              -group_path_count 1 -endpoint_path_count 1] { path_record $end }]
            set found [lindex $found 0]
            if {$found ne "" && ([dict get $found launch] ne $launch || [dict get $found capture] ne $capture)} {
              set found ""
            }
          }
          set class [rule_class $rule $check]
          if {$found eq ""} {
            set kind [expr {$class eq "false" ? "false" : "unconstrained"}]
            failure $kind "$launch to $capture at $end_name, [llength $pins] launching registers ([rule_place $rule])"
            continue
          }
          dict set rows [list $check $launch $capture $end_name $rule] [dict replace $found pairs [llength $pins]]
          dict set timed $check $launch $capture $end_name 1
        }
      }
    }
  }
}

# Every endpoint that a register of another synchronous clock reaches must have a path
# from that clock at setup and at hold. A false path leaves none.
set reached 0
foreach launch $synchronous {
  if {![dict exists $launched_by $launch]} {
    failure figure "no register launches on $launch"
    continue
  }
  foreach end_pin [sta::find_fanout_pins [dict get $launched_by $launch] 1 1 0 0 1 0] {
    set end_name [get_full_name $end_pin]
    if {![dict exists $captured_by $end_name]} {
      continue
    }
    foreach capture [dict get $captured_by $end_name] {
      if {$capture eq $launch || $capture ni $synchronous} {
        continue
      }
      incr reached
      foreach check {max min} {
        if {[dict exists $timed $check $launch $capture $end_name]} {
          continue
        }
        set groups [register_starts $end_pin $check $launch $capture]
        set kind unconstrained
        set places {}
        dict for {rule pins} $groups {
          if {[rule_class $rule $check] eq "false"} {
            set kind false
          }
          lappend places [rule_place $rule]
        }
        failure $kind "$launch to $capture at $end_name has no [expr {$check eq "max" ? "setup" : "hold"}] path ([join [lsort -unique $places] ", "])"
      }
    }
  }
}

# Single-cycle relation of two clocks, in ps: the closest capture edge after each launch
# edge at setup, and at hold the later of the edge before that capture edge and the
# capture edge against the next launch edge
proc edge_times {clock edge span} {
  set period [sta::time_sta_ui [$clock period]]
  set first [sta::time_sta_ui [$clock time $edge]]
  set times {}
  for {set time [expr {$first - $period}]} {$time <= $span + $period} {set time [expr {$time + $period}]} {
    lappend times $time
  }
  return $times
}

proc default_relation {launch launch_edge capture capture_edge} {
  set launch_clock [sta::find_clock $launch]
  set capture_clock [sta::find_clock $capture]
  set launch_period [sta::time_sta_ui [$launch_clock period]]
  set capture_period [sta::time_sta_ui [$capture_clock period]]
  set span [expr {max($launch_period, $capture_period) * 4}]
  set setup ""
  foreach launch_time [edge_times $launch_clock $launch_edge $span] {
    if {$launch_time < 0 || $launch_time >= $span / 2} {
      continue
    }
    foreach capture_time [edge_times $capture_clock $capture_edge $span] {
      if {$capture_time > $launch_time + 0.001} {
        set gap [expr {$capture_time - $launch_time}]
        if {$setup eq "" || $gap < $setup} {
          set setup $gap
        }
        break
      }
    }
  }
  set hold [expr {max($setup - $capture_period, $setup - $launch_period)}]
  return [list $setup $hold]
}

# Each path's clock edges against its class: a single-cycle path at the default relation,
# a setup multiplier N at N - 1 periods of its reference clock more
proc edges_agree {record check class rule} {
  global rules
  set edges [dict get $record edges]
  if {[llength $edges] != 2} {
    return [string match {* delay *} "$class "]
  }
  lassign $edges launch_edge capture_edge
  set relation [expr {[lindex $capture_edge 0] - [lindex $launch_edge 0]}]
  lassign [default_relation [dict get $record launch] [lindex $launch_edge 1] \
    [dict get $record capture] [lindex $capture_edge 1]] setup hold
  if {$class eq "single-cycle"} {
    return [expr {abs($relation - ($check eq "max" ? $setup : $hold)) < 0.05}]
  }
  if {[string match multicycle* $class] && $check eq "max"} {
    set reference [dict get $record [dict get {start launch end capture} [dict get [lindex $rules $rule] reference]]]
    set period [sta::time_sta_ui [[sta::find_clock $reference] period]]
    return [expr {abs($relation - $setup - ([dict get [lindex $rules $rule] value] - 1) * $period) < 0.05}]
  }
  # The edges of a hold multiplier are not checked.
  return 1
}

# Full list, worst slack first within each pair
set list_lines [list \
  "# Timing paths among the synchronous clocks: [file tail $sdc], corner $corner, parasitics from $::env(DPD_CROSSING_SPEF)" \
  "# One line for each endpoint, launching clock and class, with the worst path of that class; slack in ps" \
  "# Paths that start or end at a port are left to the port budgets." \
  "# check launch capture slack class pairs startpoint endpoint exception"]
set summary {}
set sorted {}
dict for {key value} $rows {
  lassign $key check launch capture end_name rule
  set slack [dict get $value slack]
  set pairs [dict get $value pairs]
  set start_name [dict get $value start]
  if {![string is double -strict $slack] || abs($slack) > 1e-6 || [dict get $value unconstrained]} {
    failure figure "no slack for $launch to $capture at $end_name"
    continue
  }
  set class [rule_class $rule $check]
  set delay_type [expr {[string match {* delay *} "$class "] ? 1 : 0}]
  if {[dict get $value path_delay] != $delay_type || ![edges_agree $value $check $class $rule]} {
    failure timer "the timer's clock edges do not fit the class of $launch to $capture at $end_name ($class, [dict get $value edges])"
  }
  lappend sorted [list $launch $capture $check [ps $slack] $class $pairs $start_name $end_name [rule_place $rule]]
  set family [lindex $class 0]
  if {$family in {max min}} {
    set family [lrange $class 0 1]
  }
  set group [list $launch $capture $family]
  if {![dict exists $summary $group]} {
    dict set summary $group [dict create setup_count 0 setup_pairs 0 setup_worst - hold_count 0 hold_worst - places {}]
  }
  set side [expr {$check eq "max" ? "setup" : "hold"}]
  dict set summary $group ${side}_count [expr {[dict get $summary $group ${side}_count] + 1}]
  if {$side eq "setup"} {
    dict set summary $group setup_pairs [expr {[dict get $summary $group setup_pairs] + $pairs}]
  }
  set worst [dict get $summary $group ${side}_worst]
  if {$worst eq "-" || [ps $slack] < $worst} {
    dict set summary $group ${side}_worst [ps $slack]
  }
  if {$rule >= 0} {
    dict set summary $group places [lsort -unique [concat [dict get $summary $group places] [rule_place $rule]]]
  }
}
foreach row [lsort -index 0 [lsort -index 1 [lsort -index 2 [lsort -real -index 3 $sorted]]]] {
  lappend list_lines [format "%-5s %-8s %-8s %8s  %-22s %3d  %s  %s  %s" [expr {[lindex $row 2] eq "max" ? "setup" : "hold"}] \
    {*}[lrange $row 0 1] {*}[lrange $row 3 end]]
}
lappend list_lines "" "# Exceptions of the SDC, with the comment above each"
foreach rule $rules {
  lappend list_lines "# [dict get $rule place]: [dict get $rule text]" "#   [expr {[dict get $rule reason] eq "" ? "(no comment)" : [dict get $rule reason]}]"
}
set stream [open $::env(DPD_CROSSING_LIST) w]
puts $stream [join $list_lines "\n"]
close $stream

# Summary by pair and class
set summary_lines [list "Crossing paths: [file tail $sdc], corner $corner, slack in ps" \
  [format "%-8s %-8s %-14s %9s %9s %11s %9s %11s  %s" launch capture class endpoints reg_pairs worst_setup endpoints worst_hold exceptions]]
foreach group [lsort [dict keys $summary]] {
  lassign $group launch capture family
  set values [dict get $summary $group]
  lappend summary_lines [format "%-8s %-8s %-14s %9s %9s %11s %9s %11s  %s" $launch $capture $family \
    {*}[lmap field {setup_count setup_pairs setup_worst hold_count hold_worst} { dict get $values $field }] \
    [join [dict get $values places] " "]]
}
lappend summary_lines "Endpoints reached from another synchronous clock: $reached; endpoints launched from ports alone, left out: $port_ends"
puts [join $summary_lines "\n"]
if {[info exists ::env(DPD_CROSSING_SUMMARY)] && $::env(DPD_CROSSING_SUMMARY) ne ""} {
  set stream [open $::env(DPD_CROSSING_SUMMARY) w]
  puts $stream [join $summary_lines "\n"]
  close $stream
}

# Faults, the first twenty of each kind
set shown {}
foreach entry $failures {
  lassign $entry kind text
  dict incr shown $kind
  if {[dict get $shown $kind] <= 20} {
    puts "FAIL $kind: $text"
  }
}
dict for {kind count} $shown {
  if {$count > 20} {
    puts "FAIL $kind: [expr {$count - 20}] more like these"
  }
}
if {[llength $failures] > 0} {
  puts "CROSSING REPORT FAIL: [llength $failures] faults"
  exit 1
}
puts "CROSSING REPORT PASS"
