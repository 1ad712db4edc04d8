# Clock tree completion: root buffers, branch balancing, SRAM clocks, then timing repair

source $::env(DPD_FLOW)/scripts/netlist_edit.tcl

# The flow sources this file inside a procedure: the state that the procedures below share
# is global.
global block dbu buffer_master tolerance delay_count feed_count arrivals
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(DPD_CLOCK_BUFFER)]
set tolerance $::env(DPD_CLOCK_TOLERANCE)
set delay_count 0
set feed_count 0

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc is_clock_sink {iterm} {
  set inst [$iterm getInst]
  expr {[[$iterm getMTerm] getName] in {CLK clk}
    && ([[$inst getMaster] isBlock] || [regexp {^(SDFH|DFF|DLL)} [[$inst getMaster] getName]])}
}

proc inputs {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Late arrival (ps) of the rising clock edge at every pin of the clock network
proc clock_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
        if {$latest eq "" || $time > $latest} {
          set latest $time
        }
      }
    }
    $paths finish
    if {$latest ne ""} {
      dict set arrivals [sta::sta_to_db_pin $pin] $latest
    }
  }
  set ::arrivals $arrivals
}

proc arrival {iterm} {
  if {![dict exists $::arrivals $iterm]} {
    error "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict get $::arrivals $iterm
}

# Arrival at a net: the latest at its loads, or at its driver while it has none
proc net_arrival {net} {
  set times {}
  foreach iterm [inputs $net] {
    if {[dict exists $::arrivals $iterm]} {
      lappend times [arrival $iterm]
    }
  }
  if {[llength $times] == 0} {
    return [arrival [$net getFirstOutput]]
  }
  tcl::mathfunc::max {*}$times
}

# A clock net's own tree, through buffers: its register clock pins, its gates and its nets
proc tree_below {net} {
  set registers {}
  set gates {}
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [inputs [lindex $nets $i]] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      } elseif {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend gates $inst
      } elseif {[is_clock_sink $iterm]} {
        lappend registers $iterm
      }
    }
  }
  return [list $registers $gates $nets]
}

# Every register clock pin below a net, through gates too
proc all_registers_below {net} {
  lassign [tree_below $net] registers gates
  foreach gate $gates {
    lappend registers {*}[all_registers_below [[$gate findITerm GCLK] getNet]]
  }
  return $registers
}

# Nets of a tree that may feed a branch: those of the tree itself, not the feeds of gates
proc feed_nets {nets} {
  lmap net $nets {
    set driver [$net getFirstOutput]
    expr {$driver ne "NULL" && [is_feed [$driver getInst]] ? [continue] : $net}
  }
}

# Nets whose pins come within reach of a point. The reach doubles until some do.
proc nets_near {nets x y} {
  set reach [expr {$::env(DPD_CLOCK_REACH) * $::dbu}]
  while {[llength $nets] > 0} {
    set near {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {abs([$box xMin] - $x) + abs([$box yMin] - $y) <= $reach} {
          lappend near $net
          break
        }
      }
    }
    if {[llength $near] > 0} {
      return $near
    }
    set reach [expr {2 * $reach}]
  }
  return {}
}

# Of some nets, the latest that is not later than a wanted arrival, or else the earliest,
# with its arrival
proc arrival_at_most {nets wanted} {
  set best ""
  foreach net $nets {
    set time [net_arrival $net]
    if {$best eq "" || ($time <= $wanted && ($time > [lindex $best 1] || [lindex $best 1] > $wanted))
        || ($time > $wanted && [lindex $best 1] > $wanted && $time < [lindex $best 1])} {
      set best [list $net $time]
    }
  }
  return $best
}

# Of some nets, the one whose arrival is nearest a wanted one, with that arrival
proc nearest_arrival {nets wanted} {
  set best ""
  foreach net $nets {
    set time [net_arrival $net]
    if {$best eq "" || abs($time - $wanted) < abs([lindex $best 1] - $wanted)} {
      set best [list $net $time]
    }
  }
  return $best
}

proc move_clock_pin {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  $iterm disconnect
  $iterm connect $net
  set driver [$old getFirstOutput]
  if {$driver ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    remove_unloaded [$driver getInst]
  }
}

# A chain of clock buffers at a point, between a net and some of its loads
proc add_delay {net loads count x y prefix} {
  global block buffer_master
  set input $net
  for {set i 1} {$i <= $count} {incr i} {
    set buffer [odb::dbInst_create $block $buffer_master ${prefix}_$i]
    place_at $buffer $x $y
    [$buffer findITerm A] connect $input
    set input [odb::dbNet_create $block ${prefix}_${i}_y]
    [$buffer findITerm Y] connect $input
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
}

# Feed buffers and their delay buffers, which serve one gate or SRAM each
proc is_feed {inst} {
  string match clock_feed_* [$inst getName]
}

# Feeds a gate or SRAM clock pin from a net through a buffer of its own, and through delay
# buffers at the pin. The buffer stands beside the pin where the net passes near it, and else
# at the net's nearest pin, so that the long wire hangs on that buffer alone.
proc feed_pin {pin net count} {
  global block buffer_master feed_count
  set name clock_feed_[incr feed_count]
  set target [$pin getBBox]
  set nearest ""
  foreach iterm [$net getITerms] {
    if {$iterm eq $pin} {
      continue
    }
    set box [$iterm getBBox]
    set distance [expr {abs([$box xMin] - [$target xMin]) + abs([$box yMin] - [$target yMin])}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance [$box xMin] [$box yMin]]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master $name]
  if {[lindex $nearest 0] > $::env(DPD_CLOCK_REACH) * $::dbu} {
    place_at $buffer [lindex $nearest 1] [lindex $nearest 2]
  } else {
    place_at $buffer [$target xMin] [$target yMin]
  }
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block ${name}_y]
  [$buffer findITerm Y] connect $out
  move_clock_pin $pin $out
  if {$count > 0} {
    add_delay $out [list $pin] $count [$target xMin] [$target yMin] ${name}_delay
  }
}

proc branch_latencies {root} {
  lassign [tree_below $root] registers gates
  set start [arrival [$root getFirstOutput]]
  set latency {}
  if {[llength $registers] > 0} {
    dict set latency own [expr {[mean [lmap iterm $registers { arrival $iterm }]] - $start}]
  }
  foreach gate $gates {
    set below [all_registers_below [[$gate findITerm GCLK] getNet]]
    dict set latency $gate [expr {[mean [lmap iterm $below { arrival $iterm }]] - $start}]
  }
  return $latency
}

# Where a clock pin's feed starts: the input of its branch buffer or of its first delay
# buffer, or the pin itself
proc feed_start {pin} {
  set start $pin
  while {1} {
    set driver [[[$start getNet] getFirstOutput] getInst]
    if {![is_feed $driver]} {
      return $start
    }
    set start [$driver findITerm A]
  }
}

# The tree net that feeds a clock pin, and the number of delay buffers on the way
proc current_feed {pin} {
  set start [feed_start $pin]
  set count 0
  set net [$pin getNet]
  while {[$net getFirstOutput] ne "NULL" && [regexp {_delay_\d+$} [[[$net getFirstOutput] getInst] getName]]} {
    incr count
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  list [$start getNet] $count
}

# A gate drives the first level of its subtree itself, sized up for it, in place of the
# single buffer that the tree builder puts below it
proc drive_subtree {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set loads [inputs $net]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set buffer [[lindex $loads 0] getInst]
    foreach iterm [inputs [[$buffer findITerm Y] getNet]] {
      $iterm disconnect
      $iterm connect $net
    }
    remove_unloaded $buffer
  }
  $gate swapMaster [[ord::get_db] findMaster $::env(DPD_CLOCK_GATE_CELL)]
}

# Aligns every branch below a clock net. Each gate is first fed from the net itself, the
# earliest point. If a gate is then later than the net's own registers, those are delayed at
# the top of their tree, but to no later arrival than cap.
# Every gate is then fed from the point of the tree that lines it up with the own registers:
# a late gate from wherever that point lies, an early one from a point near it, with delay
# buffers where no point is late enough. Each gate ends on the best feed that it was given.
proc balance {root cap} {
  global tolerance
  lassign [tree_below $root] registers gates
  if {[llength $gates] == 0} {
    return
  }
  foreach gate $gates {
    drive_subtree $gate
    balance [[$gate findITerm GCLK] getNet] inf
  }
  foreach gate $gates {
    feed_pin [$gate findITerm CLK] $root 0
  }

  clock_arrivals
  set latency [branch_latencies $root]
  set target [tcl::mathfunc::max {*}[dict values $latency]]
  if {[dict exists $latency own]} {
    set start [arrival [$root getFirstOutput]]
    set early [expr {min($target, $cap - $start) - [dict get $latency own]}]
    set count [expr {int($early / $::env(DPD_CLOCK_BUFFER_DELAY))}]
    if {$early > $tolerance && $count > 0} {
      set loads {}
      foreach iterm [inputs $root] {
        if {![is_feed [$iterm getInst]]} {
          lappend loads $iterm
        }
      }
      set box [[$root getFirstOutput] getBBox]
      add_delay $root $loads $count [$box xMin] [$box yMin] clock_delay_[incr ::delay_count]
      utl::info FLW 912 [format "%s: own registers %.1f ps early, %d delay buffers" [$root getName] $early $count]
      clock_arrivals
    }
    set target [dict get [branch_latencies $root] own]
  }

  set best {}
  foreach pass {1 2 3 4 5 6} {
    set latency [branch_latencies $root]
    set nets [feed_nets [lindex [tree_below $root] 2]]
    foreach gate $gates {
      set error [expr {[dict get $latency $gate] - $target}]
      set pin [$gate findITerm CLK]
      if {![dict exists $best $gate] || abs($error) < abs([lindex [dict get $best $gate] 0])} {
        dict set best $gate [list $error {*}[current_feed $pin]]
      }
      if {$pass == 6} {
        lassign [dict get $best $gate] best_error net count
        if {abs($error) > abs($best_error) + 2.0} {
          feed_pin $pin $net $count
          utl::info FLW 913 [format "%s: %+.1f ps off, back to its feed from %s with %d delay buffers" \
            [$gate getName] $error [$net getName] $count]
        }
        continue
      }
      if {abs($error) <= $tolerance} {
        continue
      }
      set wanted [expr {[arrival [feed_start $pin]] - $error}]
      set candidates $nets
      if {$error < 0} {
        set box [$pin getBBox]
        set candidates [nets_near $nets [$box xMin] [$box yMin]]
      }
      lassign [arrival_at_most $candidates $wanted] net found
      set count [expr {max(0, int(round(($wanted - $found) / $::env(DPD_CLOCK_BUFFER_DELAY))))}]
      feed_pin $pin $net $count
      utl::info FLW 913 [format "%s: %+.1f ps off, fed from %s at %.1f ps for %.1f ps, %d delay buffers" \
        [$gate getName] $error [$net getName] $found $wanted $count]
    }
    clock_arrivals
  }
}

# Root buffers at the clock pins, so that each pin drives one buffer over a short wire
set roots {}
foreach port {clk_dpd hclk} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [inputs $net]
  set buffer [odb::dbInst_create $block $buffer_master ${port}_root_buffer]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  place_at $buffer [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  [$buffer findITerm A] connect $net
  set root [odb::dbNet_create $block ${port}_root]
  [$buffer findITerm Y] connect $root
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root
  }
  lappend roots $root
}

# Branch balancing
foreach root $roots {
  balance $root $::env(DPD_CLOCK_LATENCY_CAP)
}
clock_arrivals
foreach root $roots {
  dict for {branch latency} [branch_latencies $root] {
    utl::info FLW 914 [format "%s: %s at %.1f ps after the root buffer" [$root getName] \
      [expr {$branch eq "own" ? "own registers" : [$branch getName]}] $latency]
  }
}

# SRAMs onto the register tree of their own clock, each through a buffer of its own from a
# net near it whose arrival lines it up with that clock's registers. An SRAM clock pin loads
# a net as much as 40 flops do, so none hangs on a leaf directly.
set goals {}
foreach entry $::dpd_sram_clocks {
  lassign $entry macro net_name
  set registers [lindex [tree_below [$block findNet $net_name]] 0]
  set registers [lmap iterm $registers { expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm} }]
  if {[llength $registers] == 0} {
    error "no register on $net_name for [$macro getName]"
  }
  dict set goals $macro [mean [lmap iterm $registers { arrival $iterm }]]
}
foreach pass {1 2} {
  foreach entry $::dpd_sram_clocks {
    lassign $entry macro net_name
    set pin [$macro findITerm clk]
    set goal [dict get $goals $macro]
    if {$pass == 1} {
      set wanted [expr {$goal - $::env(DPD_CLOCK_BUFFER_DELAY)}]
    } else {
      set error [expr {[arrival $pin] - $goal}]
      if {abs($error) <= $tolerance} {
        continue
      }
      set wanted [expr {[arrival [feed_start $pin]] - $error}]
    }
    set box [$pin getBBox]
    set nets [feed_nets [lindex [tree_below [$block findNet $net_name]] 2]]
    lassign [nearest_arrival [nets_near $nets [$box xMin] [$box yMin]] $wanted] net found
    if {[$pin getNet] eq "NULL"} {
      $pin connect $net
    }
    feed_pin $pin $net 0
    utl::info FLW 911 [format "%s fed from %s at %.1f ps for %.1f ps" [$macro getName] [$net getName] $found $goal]
  }
  clock_arrivals
}
foreach entry $::dpd_sram_clocks {
  set pin [[lindex $entry 0] findITerm clk]
  utl::info FLW 915 [format "%s clock at %.1f ps" [[lindex $entry 0] getName] [arrival $pin]]
}

detailed_placement

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(DPD_FLOW_SDC)
set_propagated_clock [all_clocks]

# Repair
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
