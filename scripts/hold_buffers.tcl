# Hold buffers of a database with a built clock tree, sorted by the path that each one delays

foreach name {DPD_HOLD_DB DPD_HOLD_SDC DPD_HOLD_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "HOLD BUFFERS FAIL: $name is not set"
    exit 1
  }
}
foreach name {DPD_HOLD_DB DPD_HOLD_SDC} {
  if {![file exists $::env($name)]} {
    puts "HOLD BUFFERS FAIL: no file $::env($name)"
    exit 1
  }
}
set corner $::env(DPD_HOLD_CORNER)
set library_variable "[string toupper $corner]_LIB_FILES"
if {![info exists ::env($library_variable)]} {
  puts "HOLD BUFFERS FAIL: no $library_variable for corner $corner"
  exit 1
}
set parasitics [expr {[info exists ::env(DPD_HOLD_SPEF)] ? $::env(DPD_HOLD_SPEF) : ""}]
set table_file [expr {[info exists ::env(DPD_HOLD_TABLE)] ? $::env(DPD_HOLD_TABLE) : ""}]

# Design at one corner
foreach library $::env($library_variable) {
  read_liberty $library
}
read_db $::env(DPD_HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(DPD_HOLD_SDC)
set_propagated_clock [all_clocks]
if {$parasitics eq ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
} elseif {![file exists $parasitics]} {
  puts "HOLD BUFFERS FAIL: no parasitics file $parasitics"
  exit 1
} else {
  read_spef $parasitics
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Hold buffers: [file tail $::env(DPD_HOLD_DB)], corner $corner, [file tail $::env(DPD_HOLD_SDC)],\
  parasitics from $parasitics"

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc is_hold_buffer {inst} {
  expr {[regexp {^hold\d+$} [$inst getName]] && [is_buffer $inst]}
}

proc kind {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return sram
  } elseif {[string match SDFH* $master]} {
    return scan_flop
  } elseif {[string match DLL* $master]} {
    return latch
  } elseif {[string match DFF* $master]} {
    return flop
  }
  return logic
}

# Hold buffers
set buffers {}
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} {
    lappend buffers $inst
  }
}
if {[llength $buffers] == 0} {
  puts "HOLD BUFFERS FAIL: no hold buffer (no buffer instance named hold<N>) in $::env(DPD_HOLD_DB)"
  exit 1
}
puts "[llength $buffers] hold buffers"

# Late rising clock arrival (ps) of every register and SRAM
sta::worst_slack_cmd max
set arrival {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      continue
    }
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    dict set arrival $name [expr {[dict exists $arrival $name] ? max([dict get $arrival $name], $time) : $time}]
  }
  $paths finish
}
if {[dict size $arrival] == 0} {
  puts "HOLD BUFFERS FAIL: no register has a propagated clock arrival"
  exit 1
}

# Nets from a register's clock pin up to the clock port, and the nearest gate or port on the way
proc clock_trail {inst} {
  global trail_of
  set name [$inst getName]
  if {[info exists trail_of($name)]} {
    return $trail_of($name)
  }
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm clk]
  }
  set nets {}
  set branch ""
  set net [$pin getNet]
  while {$net ne "NULL"} {
    lappend nets [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {$branch eq ""} {
        set branch [[lindex [$net getBTerms] 0] getName]
      }
      break
    }
    set source [$driver getInst]
    if {[is_gate $source]} {
      if {$branch eq ""} {
        set branch [$source getName]
      }
      set net [[$source findITerm CLK] getNet]
    } elseif {[is_buffer $source]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  set trail_of($name) [list $nets $branch]
}

# Tree relation of a launch and a capture register: same leaf, sibling leaves under one
# buffer, leaves that meet further up, or another gate's branch
proc tree_relation {launch capture} {
  lassign [clock_trail $launch] launch_nets launch_branch
  lassign [clock_trail $capture] capture_nets capture_branch
  if {$launch_branch ne $capture_branch} {
    return other_branch
  }
  set level -1
  foreach net $launch_nets {
    set level [lsearch -exact $capture_nets $net]
    if {$level >= 0} {
      break
    }
  }
  if {$level == 0} {
    return same_leaf
  } elseif {$level == 1} {
    return sibling_leaf
  }
  return distant_leaf
}

proc skew {launch capture} {
  global arrival
  set launch_name [$launch getName]
  set capture_name [$capture getName]
  if {![dict exists $arrival $launch_name] || ![dict exists $arrival $capture_name]} {
    return ""
  }
  format %.1f [expr {[dict get $arrival $capture_name] - [dict get $arrival $launch_name]}]
}

# Hold buffers on a timing path
proc path_buffers {path_end} {
  set count 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [get_property [$pin port] name] eq "A"
        && [regexp {^hold\d+$} [get_full_name [$pin instance]]]} {
      incr count
    }
  }
  return $count
}

# Class of each buffer
# A chain of hold buffers often serves several endpoints, which split off along it (a scan
# flop's output feeds the next scan input and the logic behind it). Each buffer goes to the
# path through it that carries the most hold buffers, the one that needed the delay, and of
# those to the path with the least slack.
set synchronous {clk_dpd clk_half clk_qtr}
set rows {}
set unclassified {}
foreach buffer $buffers {
  set name [$buffer getName]
  set worst ""
  foreach path_end [find_timing_paths -through [get_pins $name/A] -path_delay min -group_path_count 20 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set count [path_buffers $path_end]
    set slack [get_property $path_end slack]
    if {$worst eq "" || $count > [lindex $worst 1] || ($count == [lindex $worst 1] && $slack < [lindex $worst 2])} {
      set worst [list $path_end $count $slack]
    }
  }
  if {$worst eq ""} {
    lappend unclassified "$name: no timed hold path through it"
    continue
  }
  lassign $worst worst chain
  set start [get_property $worst startpoint]
  set end [get_property $worst endpoint]
  set slack [format %.1f [get_property $worst slack]]
  set start_clock [get_property $worst startpoint_clock]
  set start_clock [expr {$start_clock eq "NULL" || $start_clock eq "" ? "none" : [get_property $start_clock name]}]
  set end_clock [get_property $worst endpoint_clock]
  set end_clock [expr {$end_clock eq "NULL" || $end_clock eq "" ? "none" : [get_property $end_clock name]}]
  set relation ""
  set difference ""

  if {[$start is_top_level_port]} {
    set start_name [get_full_name $start]
    set start_kind port
  } else {
    set start_inst [sta::sta_to_db_inst [$start instance]]
    set start_name [$start_inst getName]
    set start_kind [kind $start_inst]
  }
  if {[$end is_top_level_port]} {
    set end_name [get_full_name $end]
    set end_kind port
    set end_pin ""
  } else {
    set end_inst [sta::sta_to_db_inst [$end instance]]
    set end_name [$end_inst getName]
    set end_kind [kind $end_inst]
    set end_pin [get_property [$end port] name]
  }
  set scan [expr {$end_pin eq "SI" || ($end_kind eq "latch" && $start_kind eq "scan_flop")}]

  if {$start_kind eq "port"} {
    set class "input port"
  } elseif {$end_kind eq "port"} {
    set class "output port"
  } elseif {$start_kind eq "logic" || $end_kind eq "logic"} {
    set class ""
  } elseif {$scan && ($start_kind eq "latch" || $end_kind eq "latch")} {
    set class "scan shift, lockup latch"
    set difference [skew $start_inst $end_inst]
  } elseif {$scan && $start_clock eq $end_clock} {
    set relation [tree_relation $start_inst $end_inst]
    set difference [skew $start_inst $end_inst]
    set class "scan shift, [string map {_ { }} $relation]"
  } elseif {$scan} {
    set class "scan shift, other clock"
    set difference [skew $start_inst $end_inst]
  } elseif {$start_clock in $synchronous && $end_clock in $synchronous && $start_clock ne $end_clock} {
    set class "crossing $start_clock to $end_clock, into [expr {$end_kind eq "sram" ? "SRAM" : "registers"}]"
    set difference [skew $start_inst $end_inst]
  } elseif {$start_clock eq $end_clock} {
    set class "data within $start_clock, into [expr {$end_kind eq "sram" ? "SRAM" : "registers"}]"
    set relation [tree_relation $start_inst $end_inst]
    set difference [skew $start_inst $end_inst]
  } else {
    set class "other, $start_clock to $end_clock"
  }
  if {$class eq ""} {
    lappend unclassified "$name: path from $start_name ($start_kind) to $end_name ($end_kind)"
    continue
  }
  set master [$buffer getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lappend rows [list $name $class $area $slack $chain $start_clock $end_clock $start_name $end_name/$end_pin \
    $relation $difference]
}

# Scan shift hops: every scan input and lockup latch, with the hold buffers on its net. A
# buffer counts as the hop's own while it drives nothing else, and as shared from the first
# one up the chain that does.
proc scan_hop {pin} {
  set own 0
  set shared 0
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list port $own $shared]
    }
    set source [$driver getInst]
    if {![is_buffer $source]} {
      return [list $source $own $shared]
    }
    if {[is_hold_buffer $source]} {
      if {$shared == 0 && [llength [$net getITerms]] == 2} {
        incr own
      } else {
        incr shared
      }
    }
    set net [[$source findITerm A] getNet]
  }
  return [list "" $own $shared]
}

set hops {}
set hop_rows {}
foreach inst [$block getInsts] {
  switch [kind $inst] {
    scan_flop {
      set pin [$inst findITerm SI]
    }
    latch {
      set pin [$inst findITerm D]
    }
    default {
      continue
    }
  }
  lassign [scan_hop $pin] source own shared
  set capture_leaf [[[$inst findITerm CLK] getNet] getName]
  if {$source eq "port"} {
    dict lappend hops port [list $own $shared ""]
    lappend hop_rows [list [$inst getName] port port "" $own $shared "" "" $capture_leaf]
    continue
  }
  if {$source eq "" || [kind $source] ni {scan_flop latch}} {
    continue
  }
  if {[kind $source] eq "latch" || [kind $inst] eq "latch"} {
    set relation lockup
  } else {
    set relation [tree_relation $source $inst]
  }
  set difference [skew $source $inst]
  dict lappend hops $relation [list $own $shared $difference]
  lassign [$source getLocation] x0 y0
  lassign [$inst getLocation] x1 y1
  lappend hop_rows [list [$inst getName] [$source getName] $relation $difference $own $shared \
    [format %.1f [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]] \
    [[[$source findITerm CLK] getNet] getName] $capture_leaf]
}
if {[dict size $hops] == 0} {
  puts "HOLD BUFFERS FAIL: no scan shift hop found"
  exit 1
}

# Class table
set counts {}
set areas {}
set slacks {}
foreach row $rows {
  lassign $row name class area slack
  dict incr counts $class
  dict set areas $class [expr {([dict exists $areas $class] ? [dict get $areas $class] : 0.0) + $area}]
  dict lappend slacks $class $slack
}
set total_area [tcl::mathop::+ 0.0 {*}[dict values $areas]]
puts ""
puts [format "%-48s %8s %10s %6s %14s" class buffers "area um2" share "worst slack ps"]
foreach class [lsort -command {apply {{a b} { expr {[dict get $::counts $b] - [dict get $::counts $a]} }}} \
    [dict keys $counts]] {
  puts [format "%-48s %8d %10.2f %5.1f%% %14.1f" $class [dict get $counts $class] [dict get $areas $class] \
    [expr {100.0 * [dict get $counts $class] / [llength $buffers]}] [tcl::mathfunc::min {*}[dict get $slacks $class]]]
}
puts [format "%-48s %8d %10.2f" total [llength $rows] $total_area]

# Hop table
# Skew is the capture register's late clock arrival less the launch register's. Own buffers
# delay the hop alone, shared ones also delay another endpoint.
proc mean_of {values} {
  expr {[llength $values] ? [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] : "-"}
}

puts ""
puts [format "%-14s %7s %10s %12s %11s %11s %11s" "scan hop" hops "own buffer" "own buffers" shared "mean skew" "with own"]
foreach relation {same_leaf sibling_leaf distant_leaf other_branch lockup port} {
  if {![dict exists $hops $relation]} {
    continue
  }
  set all {}
  set buffered {}
  set with 0
  set own_total 0
  set shared_total 0
  foreach hop [dict get $hops $relation] {
    lassign $hop own shared difference
    incr own_total $own
    incr shared_total $shared
    if {$own > 0} {
      incr with
    }
    if {$difference ne ""} {
      lappend all $difference
      if {$own > 0} {
        lappend buffered $difference
      }
    }
  }
  puts [format "%-14s %7d %10d %12d %11d %11s %11s" $relation [llength [dict get $hops $relation]] $with $own_total \
    $shared_total [mean_of $all] [mean_of $buffered]]
}

# Tables for later study: one row a buffer, and one row a scan hop
if {$table_file ne ""} {
  set file [open $table_file w]
  puts $file "# buffer\tclass\tarea_um2\tslack_ps\tpath_buffers\tstart_clock\tend_clock\tstartpoint\tendpoint\ttree\tskew_ps"
  foreach row $rows {
    puts $file [join $row "\t"]
  }
  close $file
  set hop_file [file rootname $table_file]_hops[file extension $table_file]
  set file [open $hop_file w]
  puts $file "# capture\tlaunch\ttree\tskew_ps\town_buffers\tshared_buffers\tdistance_um\tlaunch_leaf\tcapture_leaf"
  foreach row $hop_rows {
    puts $file [join $row "\t"]
  }
  close $file
  puts ""
  puts "Tables in $table_file and $hop_file"
}

if {[llength $unclassified] > 0} {
  puts ""
  foreach line [lrange $unclassified 0 19] {
    puts "  $line"
  }
  puts "HOLD BUFFERS FAIL: [llength $unclassified] of [llength $buffers] hold buffers not classified"
  exit 1
}
puts "HOLD BUFFERS PASS: [llength $buffers] hold buffers classified"
