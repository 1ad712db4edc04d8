# Clock branches balanced again on extracted arrivals
#
# The tree stage balances its branches on placement estimates. Those put every branch 40 to
# 90 ps late at SS, by a different amount on each, and a gate or SRAM fed over one long wire
# the most. Once routed, such a branch comes early and sets the skew of its clock or of a
# crossing. Here a branch whose feed buffer the tree stage built gets delay buffers at the pin
# that it feeds, one at a time, wherever that lowers the worst skew figure, until every figure
# is at most the goal.

namespace eval eco_clock {
  variable synchronous {clk_dpd clk_half clk_qtr}
  variable arrival
  variable domain
  variable branches
  variable pairs
}

# Latest rising arrival (ps) at a pin, over the loaded corners
proc eco_clock::pin_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      if {$latest eq "" || $time > [lindex $latest 0]} {
        set latest [list $time $clock]
      }
    }
  }
  $paths finish
  return $latest
}

# Arrival and clock of every register and macro clock pin
proc eco_clock::read_arrivals {} {
  variable arrival {}
  variable domain {}
  sta::worst_slack_cmd max
  foreach pin [all_registers -clock_pins] {
    set found [pin_arrival $pin]
    if {$found eq ""} {
      continue
    }
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    dict set arrival $name [lindex $found 0]
    dict set domain $name [lindex $found 1]
  }
}

proc eco_clock::is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Clock sinks below a net, through buffers and gates
proc eco_clock::sinks_below {net} {
  variable arrival
  set sinks {}
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[string match ICG* [[$inst getMaster] getName]] && $pin eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[is_buffer $inst] && $pin eq "A"} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      } elseif {[dict exists $arrival [$inst getName]]} {
        lappend sinks [$inst getName]
      }
    }
  }
  return $sinks
}

# The pin at the end of a feed: the first load that is not one of the feed's delay buffers
proc eco_clock::feed_end {feed} {
  set net [[$feed findITerm Y] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} {
      return ""
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match [$feed getName]_delay_* [$inst getName]]} {
      return [lindex $loads 0]
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# Feeds of the synchronous clocks, with the pin each ends on and the sinks below it
proc eco_clock::find_branches {block} {
  variable branches {}
  variable domain
  variable synchronous
  foreach inst [$block getInsts] {
    if {![regexp {^clock_feed_\d+$} [$inst getName]]} {
      continue
    }
    set end [feed_end $inst]
    set sinks [sinks_below [[$inst findITerm Y] getNet]]
    if {$end eq "" || [llength $sinks] == 0} {
      continue
    }
    if {[lsearch -exact $synchronous [dict get $domain [lindex $sinks 0]]] < 0} {
      continue
    }
    dict set branches [$inst getName] [list $end $sinks]
  }
}

# Registers that drive a net through combinational logic
proc eco_clock::launchers {net} {
  variable launched_by
  variable domain
  if {[info exists launched_by($net)]} {
    return $launched_by($net)
  }
  set launched_by($net) {}
  set found {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      if {[dict exists $domain [$inst getName]]} {
        dict set found [$inst getName] 1
      }
    } elseif {![string match ICG* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          foreach name [launchers [$iterm getNet]] {
            dict set found $name 1
          }
        }
      }
    }
  }
  set launched_by($net) [dict keys $found]
  return $launched_by($net)
}

# Register pairs that cross between two synchronous clocks, as the clock report takes them
proc eco_clock::find_pairs {block} {
  variable pairs {}
  variable domain
  variable synchronous
  dict for {name clock} $domain {
    if {[lsearch -exact $synchronous $clock] < 0} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK clk SI SE}
          || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach launcher [launchers [$iterm getNet]] {
        set source [dict get $domain $launcher]
        if {$source ne $clock && [lsearch -exact $synchronous $source] >= 0} {
          dict set pairs [list $name $launcher] [join [lsort [list $clock $source]] -]
        }
      }
    }
  }
}

# Skew of each synchronous clock and worst skew of each crossing, with each branch moved by
# its count of buffers of some delay. The divided clocks' own crossing has no target.
proc eco_clock::figures {counts delay} {
  variable arrival
  variable domain
  variable branches
  variable pairs
  variable synchronous
  set moved $arrival
  dict for {feed count} $counts {
    if {$count == 0} {
      continue
    }
    foreach name [lindex [dict get $branches $feed] 1] {
      dict set moved $name [expr {[dict get $moved $name] + $count * $delay}]
    }
  }
  set figures {}
  foreach clock $synchronous {
    set low inf
    set high -inf
    dict for {name time} $moved {
      if {[dict get $domain $name] eq $clock} {
        set low [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
      }
    }
    dict set figures $clock [expr {$high - $low}]
  }
  dict for {pair key} $pairs {
    if {$key eq "clk_half-clk_qtr"} {
      continue
    }
    set skew [expr {abs([dict get $moved [lindex $pair 0]] - [dict get $moved [lindex $pair 1]])}]
    if {![dict exists $figures $key] || $skew > [dict get $figures $key]} {
      dict set figures $key $skew
    }
  }
  return $figures
}

proc eco_clock::worst {figures} {
  tcl::mathfunc::max {*}[dict values $figures]
}

proc eco_clock::format_figures {figures} {
  join [lmap {name value} $figures { format "%s %.1f" $name $value }] ", "
}

# Delay (ps) of the tree stage's delay buffers, as routed
proc eco_clock::buffer_delay {block} {
  set delays {}
  foreach inst [$block getInsts] {
    if {![regexp {_delay_\d+$} [$inst getName]]} {
      continue
    }
    set input [pin_arrival [get_pins [$inst getName]/A]]
    set output [pin_arrival [get_pins [$inst getName]/Y]]
    if {$input ne "" && $output ne ""} {
      lappend delays [expr {[lindex $output 0] - [lindex $input 0]}]
    }
  }
  if {[llength $delays] == 0} {
    error "eco: no clock delay buffer with an arrival to measure"
  }
  expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}
}

# Buffer counts for each branch, chosen one buffer at a time
proc eco_clock::plan {block goal} {
  variable branches
  read_arrivals
  find_branches $block
  find_pairs $block
  set delay [buffer_delay $block]
  set counts {}
  foreach feed [dict keys $branches] {
    dict set counts $feed 0
  }
  set figures [figures $counts $delay]
  puts [format "eco: clock figures before, %s; %d branches, a delay buffer %.1f ps" \
    [format_figures $figures] [dict size $branches] $delay]
  while {[worst $figures] > $goal} {
    set best ""
    foreach feed [dict keys $branches] {
      set trial $counts
      dict incr trial $feed
      set result [figures $trial $delay]
      if {$best eq "" || [worst $result] < [worst [lindex $best 1]]} {
        set best [list $feed $result]
      }
    }
    if {[worst [lindex $best 1]] > [worst $figures] - 1.0} {
      puts [format "eco: no further delay buffer lowers the worst clock figure %.1f ps" [worst $figures]]
      break
    }
    lassign $best feed figures
    dict incr counts $feed
    puts [format "eco: one delay buffer at %s, predicted %s" [feed_label $feed] [format_figures $figures]]
  }
  return $counts
}

proc eco_clock::feed_label {feed} {
  variable branches
  set end [lindex [dict get $branches $feed] 0]
  return "[[$end getInst] getName]/[[$end getMTerm] getName] ($feed)"
}

# Delay buffers at the pins, placed on them for legalization
proc eco_clock::apply {block counts master} {
  variable branches
  set index 0
  dict for {feed count} $counts {
    set pin [lindex [dict get $branches $feed] 0]
    lassign [$pin getAvgXY] found x y
    for {set i 0} {$i < $count} {incr i} {
      set buffer [odb::dbInst_create $block $master eco_clock_delay_$index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect [$pin getNet]
      set out [odb::dbNet_create $block eco_clock_delay_${index}_y]
      $out setSigType CLOCK
      [$buffer findITerm Y] connect $out
      $pin disconnect
      $pin connect $out
      incr index
    }
  }
  return $index
}
