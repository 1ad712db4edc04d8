# Clock insertion delay, skew and clock-path slew at one corner, against the specification's targets

foreach name {DPD_CLOCK_DB DPD_CLOCK_CORNER DPD_CLOCK_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CLOCK REPORT FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(DPD_CLOCK_CORNER)
set library_variable "[string toupper $corner]_LIB_FILES"
if {![info exists ::env($library_variable)]} {
  puts "CLOCK REPORT FAIL: no $library_variable for corner $corner"
  exit 1
}
set limits [expr {[info exists ::env(DPD_CLOCK_LIMITS)] ? $::env(DPD_CLOCK_LIMITS) : ""}]
set parasitics [expr {[info exists ::env(DPD_CLOCK_SPEF)] ? $::env(DPD_CLOCK_SPEF) : ""}]

# Design at one corner
foreach library $::env($library_variable) {
  read_liberty $library
}
read_db $::env(DPD_CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(DPD_CLOCK_SDC)
set_propagated_clock [all_clocks]
if {$parasitics eq ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
} elseif {![file exists $parasitics]} {
  puts "CLOCK REPORT FAIL: no parasitics file $parasitics"
  exit 1
} else {
  read_spef $parasitics
}

# Divided clocks through their gates
source [file join [file dirname [info script]] divided_clocks.tcl]
set released [trace_divided_clocks]

set failures 0
proc verdict {passed line} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %s" [expr {$passed ? "PASS" : "FAIL"}] $line]
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

puts "Clock report: corner $corner, [file tail $::env(DPD_CLOCK_SDC)], parasitics from $parasitics"
puts "Arrivals are late (max) arrivals of the rising edge at each register's clock pin, in ps."
foreach pin $released {
  puts "info $pin held at 0 in the timer, so that its gate passes the rising edge"
}

# Arrival and clock of every register and macro clock pin
sta::worst_slack_cmd max
set arrival {}
set domain {}
set register_inst {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      continue
    }
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    set inst [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $domain $inst] && [dict get $domain $inst] ne $clock} {
      puts "CLOCK REPORT FAIL: $inst is clocked by both [dict get $domain $inst] and $clock"
      exit 1
    }
    dict set domain $inst $clock
    dict set arrival $inst [expr {[dict exists $arrival $inst] ? max([dict get $arrival $inst], $time) : $time}]
  }
  $paths finish
}
if {[dict size $arrival] == 0} {
  puts "CLOCK REPORT FAIL: no register has a propagated clock arrival"
  exit 1
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $arrival [[sta::sta_to_db_inst [$pin instance]] getName]]} {
    lappend unclocked [get_full_name $pin]
  }
}
verdict [expr {[llength $unclocked] == 0}] "clocked   [llength $unclocked] register clock pins without a rising clock arrival"
foreach pin [lrange $unclocked 0 9] {
  puts "  $pin"
}

# Each gated clock must start from the port, with the tree ahead of its gate.
dict for {clock entry} [gated_clock_latencies] {
  lassign $entry source latency
  verdict [expr {$latency ne "" && $latency > 0}] \
    [format "source    %-8s rises at %s %s ps after the port edge" $clock $source \
      [expr {$latency eq "" ? "never" : [format %.1f $latency]}]]
}

proc limit {name} {
  global limits
  foreach item $limits {
    lassign [split $item =] key value
    if {$key eq $name} {
      return $value
    }
  }
  return ""
}

# Insertion delay and skew within each clock
set members {}
dict for {inst clock} $domain {
  dict lappend members $clock $inst
}
foreach clock [lsort [dict keys $members]] {
  set times [lmap inst [dict get $members $clock] { dict get $arrival $inst }]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set line [format "insertion %-8s %5d sinks, min %s, mean %s, max %s" $clock [llength $times] \
    [ps $low] [ps $mean] [ps $high]]
  set target [limit $clock]
  if {$target eq ""} {
    puts "info $line, no target"
  } else {
    verdict [expr {[ps $high] <= $target}] "$line, target $target"
  }
  set line [format "skew      %-8s %s across its sinks" $clock [ps [expr {$high - $low}]]]
  set target [limit skew]
  if {$target eq ""} {
    puts "info $line, no target"
  } else {
    verdict [expr {[ps [expr {$high - $low}]] <= $target}] "$line, target $target"
  }
}

# Crossing registers: each register among the three synchronous clocks with data from
# another of them, paired with every register that launches that data
set synchronous {clk_dpd clk_half clk_qtr}
set block [ord::get_db_block]

proc is_register {inst} {
  expr {[[$inst getMaster] isBlock] || [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]}
}

# Registers that drive a net through combinational logic, by clock
proc launchers {net} {
  global launched_by domain
  if {[info exists launched_by($net)]} {
    return $launched_by($net)
  }
  set found {}
  set launched_by($net) {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[is_register $inst]} {
      set name [$inst getName]
      if {[dict exists $domain $name]} {
        dict set found [dict get $domain $name] $name 1
      }
    } elseif {![string match ICG* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          dict for {clock names} [launchers [$iterm getNet]] {
            foreach name [dict keys $names] {
              dict set found $clock $name 1
            }
          }
        }
      }
    }
  }
  set launched_by($net) $found
  return $found
}

set worst {}
set pairs {}
dict for {name clock} $domain {
  if {$clock ni $synchronous} {
    continue
  }
  set inst [$block findInst $name]
  set data_pins {}
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin_name ni {CLK clk SI SE} && [$iterm getNet] ne "NULL"} {
      lappend data_pins $iterm
    }
  }
  foreach iterm $data_pins {
    dict for {source names} [launchers [$iterm getNet]] {
      if {$source eq $clock || $source ni $synchronous} {
        continue
      }
      set key [join [lsort [list $clock $source]] -]
      foreach launcher [dict keys $names] {
        set skew [expr {abs([dict get $arrival $name] - [dict get $arrival $launcher])}]
        dict incr pairs $key
        if {![dict exists $worst $key] || $skew > [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $skew $launcher $name]
        }
      }
    }
  }
}
# Skew at the crossing registers, also written as a report of its own where
# DPD_CLOCK_SKEW names a file. The specification sets no target between the two
# divided clocks.
set skew_lines [list \
  "Crossing-register skew: [file tail $::env(DPD_CLOCK_SDC)], corner $corner, parasitics from $parasitics" \
  "Skew is the difference of the late rising arrivals at the launch and capture clock pins, in ps." \
  "" \
  [format "%-17s %6s %7s %7s  %-7s %s" pair pairs skew target verdict "worst pair (arrival)"]]
foreach key {clk_dpd-clk_half clk_dpd-clk_qtr clk_half-clk_qtr} {
  set target [expr {$key eq "clk_half-clk_qtr" ? "" : [limit skew]}]
  if {![dict exists $worst $key]} {
    if {$key eq "clk_half-clk_qtr"} {
      puts "info crossing $key: no register pairs"
      lappend skew_lines [format "%-17s %6d %7s %7s  %-7s" $key 0 - - none]
    } else {
      verdict 0 "crossing $key: no register pairs found"
      lappend skew_lines [format "%-17s %6d %7s %7s  %-7s" $key 0 - $target FAIL]
    }
    continue
  }
  lassign [dict get $worst $key] skew launcher capture
  set launcher_name [string map {\\ {}} $launcher]
  set capture_name [string map {\\ {}} $capture]
  set line [format "crossing  %-17s %6d register pairs, worst skew %s (%s at %s to %s at %s)" $key \
    [dict get $pairs $key] [ps $skew] $launcher_name [ps [dict get $arrival $launcher]] \
    $capture_name [ps [dict get $arrival $capture]]]
  if {$target eq ""} {
    puts "info $line, no target"
    set result info
  } else {
    set passed [expr {[ps $skew] <= $target}]
    verdict $passed "$line, target $target"
    set result [expr {$passed ? "PASS" : "FAIL"}]
  }
  lappend skew_lines \
    [format "%-17s %6d %7s %7s  %-7s launch  %s (%s)" $key [dict get $pairs $key] [ps $skew] \
      [expr {$target eq "" ? "-" : $target}] $result $launcher_name [ps [dict get $arrival $launcher]]] \
    [format "%-17s %6s %7s %7s  %-7s capture %s (%s)" "" "" "" "" "" $capture_name [ps [dict get $arrival $capture]]]
}
if {[info exists ::env(DPD_CLOCK_SKEW)] && $::env(DPD_CLOCK_SKEW) ne ""} {
  set skew_file [open $::env(DPD_CLOCK_SKEW) w]
  puts $skew_file [join $skew_lines "\n"]
  close $skew_file
}

# Clock-path slew, where the SDC limits it
set sdc_file [open $::env(DPD_CLOCK_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
set slew_limits {}
foreach line [split $sdc_text "\n"] {
  if {![regexp {^\s*set_max_transition\M} $line] || ![regexp -- {-clock_path} $line]} {
    continue
  }
  if {![regexp {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]\s*$} \
      $line -> value clocks]} {
    puts "CLOCK REPORT FAIL: clock-path slew limit not understood: $line"
    exit 1
  }
  foreach clock $clocks {
    dict set slew_limits $clock $value
  }
}
if {[dict size $slew_limits] == 0} {
  puts "info slew: [file tail $::env(DPD_CLOCK_SDC)] sets no clock-path slew limit"
} else {
  set over {}
  set worst_slew {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([sta::Vertex_slew $vertex rise max], [sta::Vertex_slew $vertex fall max])}]
    set clocks {}
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      if {[regexp {^\S+ \S+ \S+ (\S+) [\^v] \(clock prop\)} [[$paths next] tag] -> clock]} {
        dict set clocks $clock 1
      }
    }
    $paths finish
    foreach clock [dict keys $clocks] {
      if {![dict exists $slew_limits $clock]} {
        continue
      }
      set target [dict get $slew_limits $clock]
      if {[ps $slew] > $target} {
        lappend over "[sta::get_full_name $pin] [ps $slew] ps over $target ($clock)"
      }
      if {![dict exists $worst_slew $clock] || $slew > [lindex [dict get $worst_slew $clock] 0]} {
        dict set worst_slew $clock [list $slew [sta::get_full_name $pin]]
      }
    }
  }
  dict for {clock target} $slew_limits {
    if {![dict exists $worst_slew $clock]} {
      verdict 0 "slew      $clock: no clock-tree pin found for its limit"
    }
  }
  dict for {clock entry} $worst_slew {
    lassign $entry slew pin
    verdict [expr {[ps $slew] <= [dict get $slew_limits $clock]}] \
      "slew      $clock worst [ps $slew] at $pin, limit [dict get $slew_limits $clock]"
  }
  foreach line [lrange $over 0 19] {
    puts "  $line"
  }
}

if {$failures > 0} {
  puts "CLOCK REPORT FAIL: $failures targets missed"
  exit 1
}
puts "CLOCK REPORT PASS"
