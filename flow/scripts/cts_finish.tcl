# Clock tree completion: root buffers, divider gates, levels, balancing, SRAM clocks, repair

source $::env(DPD_FLOW)/scripts/netlist_edit.tcl

# The flow sources this file inside a procedure: the state that the procedures below share
# is global.
global block dbu buffer_master tolerance delay_count feed_count arrivals direct_gates gate_targets leaf_count
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(DPD_CLOCK_BUFFER)]
set tolerance $::env(DPD_CLOCK_TOLERANCE)
set delay_count 0
set feed_count 0
set leaf_count 0
set direct_gates {}
set gate_targets {}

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

# Nets whose pins come within reach of a point, of those whose arrival is no later than
# latest. The reach doubles until some do.
proc nets_near {nets x y {latest inf}} {
  set reach [expr {$::env(DPD_CLOCK_REACH) * $::dbu}]
  set nets [lmap net $nets { expr {[net_arrival $net] <= $latest ? $net : [continue]} }]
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

# Of some nets, the one and the count of delay buffers that come nearest a wanted arrival,
# where a buffer costs a few ps more than a net that needs none
proc best_feed {nets wanted} {
  set best ""
  foreach net $nets {
    set time [net_arrival $net]
    set count [expr {max(0, int(round(($wanted - $time) / $::env(DPD_CLOCK_BUFFER_DELAY))))}]
    set cost [expr {abs($time + $count * $::env(DPD_CLOCK_BUFFER_DELAY) - $wanted) + 3.0 * $count}]
    if {$best eq "" || $cost < [lindex $best 3]} {
      set best [list $net $time $count $cost]
    }
  }
  lrange $best 0 2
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
    if {$iterm eq $pin || [is_feed [$iterm getInst]]} {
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

# Feeds a clock pin, or with a count of -1 hangs it on the net itself
proc feed_gate {pin net count} {
  if {$count < 0} {
    move_clock_pin $pin $net
    return
  }
  feed_pin $pin $net $count
}

# Moves a feed by the delay buffers that an error (ps) asks for, on the same tree net while
# the count stays at least minimum, and else from the latest of some nets that is early enough
proc adjust_feed {pin error nets minimum} {
  lassign [current_feed $pin] net count
  set new [expr {$count - int(round($error / $::env(DPD_CLOCK_BUFFER_DELAY)))}]
  if {$new >= $minimum} {
    if {$new != $count} {
      feed_gate $pin $net $new
    }
    return [list $net $new]
  }
  if {$count == $minimum} {
    set wanted [expr {[arrival [feed_start $pin]] - $error}]
    lassign [arrival_at_most $nets $wanted] earlier found
    if {$found < [net_arrival $net]} {
      set new [expr {max($minimum, int(round(($wanted - $found) / $::env(DPD_CLOCK_BUFFER_DELAY))))}]
      feed_gate $pin $earlier $new
      return [list $earlier $new]
    }
    return [list $net $count]
  }
  feed_gate $pin $net $minimum
  return [list $net $minimum]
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

# The tree net that feeds a clock pin, and the number of delay buffers on the way, or -1
# where the pin hangs on the tree net itself
proc current_feed {pin} {
  set start [feed_start $pin]
  if {$start eq $pin} {
    return [list [$pin getNet] -1]
  }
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

# The tree builder leaves some registers a level above or below the rest of their tree, and
# a scan lockup latch may hang on a gate output beside the gate's first buffer. Each register
# more than twice the tolerance off its tree's median goes to the nearest leaf net within
# reach that is in line with the median. A leaf keeps at most the tree builder's cluster size
# of clock sinks: the registers that would pass that go, nearest first, to new leaf buffers
# beside it, fed from the net that feeds its own buffer, each with at most the cluster size
# and placed at the middle of its registers. Without that limit one leaf ended with 92 clock
# sinks from up to 30 um apart (run full-9), and its wire gave them up to 182 ps of clock slew
# at TT. Leaving those registers where they were (run full-10) kept them off the median, and
# hold repair at FF then cost 21 ps of setup at SS.
proc level_registers {net} {
  global tolerance
  lassign [tree_below $net] registers gates nets
  foreach gate $gates {
    level_registers [[$gate findITerm GCLK] getNet]
  }
  if {[llength $registers] < 4} {
    return
  }
  set times [lsort -real [lmap iterm $registers { arrival $iterm }]]
  set median [lindex $times [expr {[llength $times] / 2}]]

  set leaves {}
  foreach leaf $nets {
    set sinks {}
    foreach iterm [inputs $leaf] {
      if {[is_buffer [$iterm getInst]] || [is_gate [$iterm getInst]]} {
        set sinks {}
        break
      }
      if {[is_clock_sink $iterm]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] > 0 && abs([mean [lmap iterm $sinks { arrival $iterm }]] - $median) <= $tolerance} {
      lappend leaves $leaf
      set sink_count([$leaf getName]) [llength $sinks]
      set leaf_net([$leaf getName]) $leaf
    }
  }

  # Nearest leaf of each register that moves
  set chosen {}
  foreach iterm $registers {
    if {abs([arrival $iterm] - $median) <= 2 * $tolerance} {
      continue
    }
    set box [$iterm getBBox]
    set best ""
    foreach leaf $leaves {
      foreach sink [inputs $leaf] {
        if {![is_clock_sink $sink]} {
          continue
        }
        set other [$sink getBBox]
        set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
        if {$distance <= $::env(DPD_CLOCK_REACH) * $::dbu && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $leaf]
        }
      }
    }
    if {$best ne "" && [lindex $best 1] ne [$iterm getNet]} {
      lappend chosen [list [lindex $best 0] [[lindex $best 1] getName] $iterm]
    }
  }

  # Moves, nearest first, while the leaf has room; the rest to new leaves beside it
  set moved 0
  set split 0
  set overflow {}
  foreach entry [lsort -integer -index 0 $chosen] {
    lassign $entry distance name iterm
    if {$sink_count($name) < $::env(DPD_CLUSTER_SIZE)} {
      set old [[$iterm getNet] getName]
      move_clock_pin $iterm $leaf_net($name)
      incr sink_count($name)
      if {[info exists sink_count($old)]} {
        incr sink_count($old) -1
      }
      incr moved
    } else {
      dict lappend overflow $name $iterm
    }
  }
  dict for {name pins} $overflow {
    set driver [[$leaf_net($name) getFirstOutput] getInst]
    if {![is_buffer $driver]} {
      continue
    }
    set feed [[$driver findITerm A] getNet]
    set pins [lsort -command compare_x $pins]
    set groups [expr {([llength $pins] + $::env(DPD_CLUSTER_SIZE) - 1) / $::env(DPD_CLUSTER_SIZE)}]
    set size [expr {([llength $pins] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $pins]} {incr first $size} {
      set group [lrange $pins $first [expr {$first + $size - 1}]]
      set xs [lmap pin $group { [$pin getBBox] xMin }]
      set ys [lmap pin $group { [$pin getBBox] yMin }]
      add_leaf $feed $group [mean $xs] [mean $ys]
      incr moved [llength $group]
      incr split
    }
  }
  if {$moved > 0} {
    utl::info FLW 917 [format "%s: %d of %d registers moved to a leaf within %.0f ps of the median %.1f ps, %d new leaves" \
      [$net getName] $moved [llength $registers] $tolerance $median $split]
  }
}

proc compare_x {a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}

# A new leaf buffer on a feed net, driving the given clock pins
proc add_leaf {feed pins x y} {
  global block buffer_master leaf_count
  incr leaf_count
  set buffer [odb::dbInst_create $block $buffer_master clock_leaf_split_$leaf_count]
  place_at $buffer $x $y
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block clock_leaf_split_${leaf_count}_y]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    move_clock_pin $pin $net
  }
}

# Leaf buffers whose registers are more than twice the tolerance off their tree's median,
# where the tree builder ran a long wire to a far group of registers. A late one is fed from
# the nearest earlier net of the tree, an early one through delay buffers from its own net.
proc level_leaves {net} {
  global tolerance
  lassign [tree_below $net] registers gates nets
  foreach gate $gates {
    level_leaves [[$gate findITerm GCLK] getNet]
  }
  if {[llength $registers] < 4} {
    return
  }
  set times [lsort -real [lmap iterm $registers { arrival $iterm }]]
  set median [lindex $times [expr {[llength $times] / 2}]]
  set candidates [feed_nets $nets]

  foreach leaf $nets {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [is_feed [$driver getInst]]} {
      continue
    }
    set sinks {}
    foreach iterm [inputs $leaf] {
      if {[is_buffer [$iterm getInst]] || [is_gate [$iterm getInst]]} {
        set sinks {}
        break
      }
      if {[is_clock_sink $iterm]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] == 0} {
      continue
    }
    set error [expr {[mean [lmap iterm $sinks { arrival $iterm }]] - $median}]
    if {abs($error) <= 2 * $tolerance} {
      continue
    }
    set pin [[$driver getInst] findITerm A]
    set input [$pin getNet]
    if {$error > 0} {
      set wanted [expr {[arrival $pin] - $error - $::env(DPD_CLOCK_BUFFER_DELAY)}]
      set box [$pin getBBox]
      set near [nets_near $candidates [$box xMin] [$box yMin] $wanted]
      if {[llength $near] == 0} {
        continue
      }
      lassign [arrival_at_most $near $wanted] source found
      if {$found >= [net_arrival $input]} {
        continue
      }
      set count [expr {max(0, int(round(($wanted - $found) / $::env(DPD_CLOCK_BUFFER_DELAY))))}]
    } else {
      set source $input
      set count [expr {int(round(-$error / $::env(DPD_CLOCK_BUFFER_DELAY))) - 1}]
      if {$count < 0} {
        continue
      }
    }
    feed_pin $pin $source $count
    utl::info FLW 919 [format "%s: %+.1f ps off the median, fed from %s with %d delay buffers" \
      [[$driver getInst] getName] $error [$source getName] $count]
  }
}

# Aligns every branch below a clock net. Each gate is first fed from the net itself, the
# earliest point, and a divider gate hangs on it without a buffer. If a gate is then later
# than the net's own registers, those are delayed at the top of their tree, but to no later
# arrival than cap.
# An early gate then moves once to the point near it that lines it up with the own
# registers. After that every gate only gains or loses delay buffers on its feed, and a late
# one with none left moves further up the tree. Each gate ends on the best feed that it was
# given. Moving feeds around the tree shifts the loads of its nets, so the passes settle
# better in small steps than in jumps.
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
    if {$gate ni $::direct_gates} {
      feed_pin [$gate findITerm CLK] $root 0
    }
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
        if {![is_feed [$iterm getInst]] && ![is_gate [$iterm getInst]]} {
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
    if {[dict exists $latency own]} {
      set target [dict get $latency own]
    }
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
          feed_gate $pin $net $count
          utl::info FLW 913 [format "%s: %+.1f ps off, back to its feed from %s with %d delay buffers" \
            [$gate getName] $error [$net getName] $count]
        }
        continue
      }
      if {abs($error) <= $tolerance} {
        continue
      }

      # An early gate first moves to the point near it that its own subtree and one feed
      # buffer line up, and from then on every gate only gains or loses delay buffers,
      # unless a late one must start further up.
      if {$pass == 1 && $error < 0 && $gate ni $::direct_gates} {
        set below [all_registers_below [[$gate findITerm GCLK] getNet]]
        set subtree [expr {[mean [lmap iterm $below { arrival $iterm }]] - [arrival $pin]}]
        set wanted [expr {[arrival [$root getFirstOutput]] + $target - $subtree - $::env(DPD_CLOCK_BUFFER_DELAY)}]
        set box [$pin getBBox]
        set candidates [nets_near $nets [$box xMin] [$box yMin] [expr {$wanted + 2 * $tolerance}]]
        if {[llength $candidates] == 0} {
          set candidates $nets
        }
        lassign [best_feed $candidates $wanted] net found count
        feed_gate $pin $net $count
      } else {
        set minimum [expr {$gate in $::direct_gates ? -1 : 0}]
        if {$minimum < 0} {
          set nets_for_gate [list $root]
        } else {
          set nets_for_gate $nets
        }
        lassign [adjust_feed $pin $error $nets_for_gate $minimum] net count
      }
      utl::info FLW 913 [format "%s: %+.1f ps off, now fed from %s with %d delay buffers" \
        [$gate getName] $error [$net getName] $count]
    }
    clock_arrivals
  }
  foreach gate $gates {
    dict set ::gate_targets $gate [list $root $target]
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

# Divider gates beside the first buffer of their master's tree, on its input net
# Their branches hold a second level of gates and are the deepest of the tree, so they take
# the root net itself. A feed buffer would add its delay to every divided-clock register.
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    set source_pin [sta::sta_to_db_pin $source]
    if {$source_pin eq "NULL" || ![is_gate [$source_pin getInst]]} {
      continue
    }
    set gate [$source_pin getInst]
    set net [[$gate findITerm CLK] getNet]
    while {$net ni $roots} {
      set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    foreach iterm [inputs $net] {
      if {[is_buffer [$iterm getInst]]} {
        set first [$iterm getInst]
      }
    }
    lassign [$first getLocation] x y
    place_at $gate [expr {$x + [[$first getMaster] getWidth]}] $y
    move_clock_pin [$gate findITerm CLK] $net
    lappend direct_gates $gate
    utl::info FLW 918 [format "%s for %s beside %s on %s" [$gate getName] [get_property $clock name] \
      [$first getName] [$net getName]]
  }
}

# Register levels, then branch balancing
clock_arrivals
foreach root $roots {
  level_registers $root
}
clock_arrivals
foreach root $roots {
  level_leaves $root
}
foreach root $roots {
  balance $root $::env(DPD_CLOCK_LATENCY_CAP)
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

# The feed buffer drives the wire to a buffer of its own at the SRAM pin, so that the
# pin's load does not slow the long wire.
foreach pass {1 2 3} {
  foreach entry $::dpd_sram_clocks {
    lassign $entry macro net_name
    set pin [$macro findITerm clk]
    set goal [dict get $goals $macro]
    set nets [feed_nets [lindex [tree_below [$block findNet $net_name]] 2]]
    if {$pass == 1} {
      set wanted [expr {$goal - 2 * $::env(DPD_CLOCK_BUFFER_DELAY)}]
      set box [$pin getBBox]
      set candidates [nets_near $nets [$box xMin] [$box yMin] [expr {$wanted + $tolerance}]]
      if {[llength $candidates] == 0} {
        set candidates [nets_near $nets [$box xMin] [$box yMin]]
      }
      lassign [best_feed $candidates $wanted] net found count
      incr count
      $pin connect $net
      feed_pin $pin $net $count
    } else {
      set error [expr {[arrival $pin] - $goal}]
      if {abs($error) <= $tolerance} {
        continue
      }
      lassign [adjust_feed $pin $error $nets 1] net count
    }
    utl::info FLW 911 [format "%s fed from %s for %.1f ps, %d delay buffers" [$macro getName] \
      [$net getName] $goal $count]
  }
  clock_arrivals
}

# Correction on the legal placement
# Legalization spreads the delay buffers that were placed on one spot, so every gate and
# SRAM is measured once more and gains or loses delay buffers where it is now off.
detailed_placement
clock_arrivals
dict for {gate entry} $gate_targets {
  lassign $entry root target
  set latency [branch_latencies $root]
  if {[dict exists $latency own]} {
    set target [dict get $latency own]
  }
  set below [all_registers_below [[$gate findITerm GCLK] getNet]]
  set error [expr {[mean [lmap iterm $below { arrival $iterm }]] - [arrival [$root getFirstOutput]] - $target}]
  if {abs($error) <= $tolerance} {
    continue
  }
  if {$gate in $direct_gates} {
    lassign [adjust_feed [$gate findITerm CLK] $error [list $root] -1] net count
  } else {
    lassign [adjust_feed [$gate findITerm CLK] $error [feed_nets [lindex [tree_below $root] 2]] 0] net count
  }
  utl::info FLW 913 [format "%s: %+.1f ps off after legalization, now fed from %s with %d delay buffers" \
    [$gate getName] $error [$net getName] $count]
}
foreach entry $::dpd_sram_clocks {
  lassign $entry macro net_name
  set pin [$macro findITerm clk]
  set error [expr {[arrival $pin] - [dict get $goals $macro]}]
  if {abs($error) > $tolerance} {
    lassign [adjust_feed $pin $error [feed_nets [lindex [tree_below [$block findNet $net_name]] 2]] 1] net count
    utl::info FLW 911 [format "%s: %+.1f ps off after legalization, now fed from %s with %d delay buffers" \
      [$macro getName] $error [$net getName] $count]
  }
}
clock_arrivals
foreach root $roots {
  dict for {branch latency} [branch_latencies $root] {
    utl::info FLW 914 [format "%s: %s at %.1f ps after the root buffer" [$root getName] \
      [expr {$branch eq "own" ? "own registers" : [$branch getName]}] $latency]
  }
}
foreach entry $::dpd_sram_clocks {
  set pin [[lindex $entry 0] findITerm clk]
  utl::info FLW 915 [format "%s clock at %.1f ps" [[lindex $entry 0] getName] [arrival $pin]]
}

detailed_placement

# Scan chains in the order of the tree's leaves
source $::env(DPD_FLOW)/scripts/scan_restitch.tcl

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(DPD_FLOW_SDC)
set_propagated_clock [all_clocks]

# Ports are repaired for hold with 20 ps beyond the flow's margin. In run full-2 input paths
# lost up to 13 ps between global route and sign-off, because the register that a port
# budget is measured from arrives at another time once the tree is routed and read at one
# corner, and because port nets are long. Paths inside the block lost 3 ps. Outputs get the
# same guard, because the clock that their budget is measured from moves in the same way.
set port_hold_guard 20
set_input_delay {*}[at_mean_arrival clk_dpd] -min -$port_hold_guard \
  [get_ports {tx_i[*] tx_q[*] tx_valid fb_i[*] fb_q[*] fb_valid test_mode scan_en scan_in[*]}]
set_input_delay {*}[at_mean_arrival hclk] -min -$port_hold_guard [get_ports {ahb_hsel ahb_haddr[*] \
  ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}[at_mean_arrival clk_dpd] -min -$port_hold_guard \
  [get_ports {tx_ready dac_i[*] dac_q[*] dac_valid scan_out[*]}]
set_output_delay -clock env_clk -min -$port_hold_guard [get_ports {env_data[*] env_valid}]
set_output_delay {*}[at_mean_arrival hclk] -min -$port_hold_guard \
  [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# Design repair with test_mode free
# The case analysis on test_mode keeps the resizer off its nets, and in run full-2 the port net
# and its inverted copy each crossed 120 um from one small driver (462 ps of slew at SS). The
# hold is lifted for this repair only. The margin covers the slew that detailed routing adds.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
set before_repair {}
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
repair_design -slew_margin 20 -cap_margin 20 -verbose

# New buffers sized for routing
# The resizer gives each buffer that it adds the smallest size within the slew margin (256 ps
# at SS) at the placement estimate, so a net that it splits for the fanout limit leaves the
# stage just under it. On run full-4's placement, global routing raised 32 such nets by 16 to
# 39 ps and 27 broke the margin there. Each new buffer is sized up until its net stays within
# 216 ps at this estimate.
proc worst_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set buffer_sizes {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
set routing_slew 216
set resized 0
foreach inst [$block getInsts] {
  if {[dict exists $before_repair [$inst getName]]
      || ![regexp {^BUFx(\w+)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size suffix]} {
    continue
  }
  set index [lsearch -exact $buffer_sizes $size]
  if {$index < 0} {
    error "new buffer [$inst getName] is a [[$inst getMaster] getName], which has no place among the sizes"
  }
  set net [get_nets -of_objects [get_pins [$inst getName]/Y]]
  set before [worst_net_slew $net]
  set slew $before
  foreach bigger [lrange $buffer_sizes [expr {$index + 1}] end] {
    if {$slew <= $routing_slew} {
      break
    }
    replace_cell [$inst getName] BUFx${bigger}_$suffix
    set slew [worst_net_slew $net]
  }
  if {$slew != $before} {
    incr resized
    utl::info FLW 920 [format "%s: BUFx%s now %s, slew %.1f to %.1f ps" [$inst getName] $size \
      [[$inst getMaster] getName] $before $slew]
  }
}
utl::info FLW 921 "$resized new buffers sized for $routing_slew ps of slew"
set_case_analysis 0 [get_ports test_mode]

# Setup repair
# Hold is repaired after the stage, one corner a session (hold_repair.tcl).
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
