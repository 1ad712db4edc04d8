# Scan chains, stitched by location after global placement

source $::env(DPD_FLOW)/scripts/netlist_edit.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock of a register: the nearest clock gate or port upstream of its clock pin, and the
# port that feeds the whole tree
proc clock_source {net} {
  set branch ""
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports] != 1} {
        error "clock net [$net getName] has no driver"
      }
      set root [[lindex $ports 0] getName]
      if {$branch eq ""} {
        set branch $root
      }
      return [list $branch $root]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$branch eq ""} {
        set branch [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The buffer at a port, added where the port has none
proc port_buffer {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
      return [[lindex $loads 0] getInst]
    }
    if {[llength $loads] > 0} {
      error "port [$bterm getName] already has loads"
    }
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      return [$driver getInst]
    }
    if {$driver ne "NULL"} {
      set driver_inst [$driver getInst]
      $driver disconnect
      remove_unloaded $driver_inst
    }
  }
  set name "[string map {\[ _ \] {}} [$bterm getName]]_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(DPD_SCAN_PORT_BUFFER)] $name]
  set inner [odb::dbNet_create $block ${name}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  place_at $buffer [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  return $buffer
}

# Scan flops by clock family and branch
set lockup_master [$db findMaster $::env(DPD_SCAN_LOCKUP_CELL)]
set gate_master [$db findMaster $::env(DPD_SCAN_OUTPUT_GATE)]
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_loads [$scan_enable getITerms]
if {[llength $enable_loads] == 1 && [is_buffer [[lindex $enable_loads 0] getInst]]} {
  set scan_enable [[[[lindex $enable_loads 0] getInst] findITerm Y] getNet]
}

set families {}
set branch_of {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_source [[$inst findITerm CLK] getNet]] branch root
  dict lappend families $root $inst
  dict set branch_of $inst $branch
  incr flop_count
}
if {$flop_count == 0} {
  error "no scan flops to stitch"
}

# A synchronizer's first stage is always followed by its second, so that it feeds only that
# flop and never the scan output gate.
proc sync_partner {name} {
  if {[regsub {(_sync[./]stage\\?\[)0(\\?\])} $name {\11\2} partner]} {
    return $partner
  }
  return ""
}

proc snake {units up} {
  set xs {}
  set ys {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set y0 [tcl::mathfunc::min {*}$ys]

  # Strip height that balances the walk along a strip against the steps across it
  set strip [expr {max(270, sqrt(3.0 * $width * $height / [llength $units]))}]
  set keyed {}
  foreach unit $units x $xs y $ys {
    set row [expr {int(($y - $y0) / $strip)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$up ? $row : -$row}] $along $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Chains per family, in proportion to its flops
set chain_total $::env(DPD_SCAN_CHAINS)
set chains_of {}
set assigned 0
set largest ""
foreach root [dict keys $families] {
  set count [llength [dict get $families $root]]
  dict set chains_of $root [expr {max(1, int(round(double($chain_total) * $count / $flop_count)))}]
  incr assigned [dict get $chains_of $root]
  if {$largest eq "" || $count > [llength [dict get $families $largest]]} {
    set largest $root
  }
}
dict incr chains_of $largest [expr {$chain_total - $assigned}]

set chains {}
foreach root [lsort [dict keys $families]] {
  set branches {}
  foreach inst [dict get $families $root] {
    dict lappend branches [dict get $branch_of $inst] $inst
  }

  # Units: a flop, or a synchronizer's two stages
  set ordered {}
  set up 1
  set branch_names [lsort [dict keys $branches]]
  set branch_names [concat [lsearch -all -inline -exact $branch_names $root] \
    [lsearch -all -inline -not -exact $branch_names $root]]
  foreach branch $branch_names {
    set insts [dict get $branches $branch]
    set by_name {}
    foreach inst $insts {
      dict set by_name [$inst getName] $inst
    }
    set units {}
    set taken {}
    foreach inst $insts {
      set name [$inst getName]
      if {[dict exists $taken $name]} {
        continue
      }
      set partner [sync_partner $name]
      if {$partner ne "" && [dict exists $by_name $partner]} {
        lappend units [list $inst [dict get $by_name $partner]]
        dict set taken $partner 1
      } else {
        lappend units [list $inst]
      }
      dict set taken $name 1
    }
    lappend ordered {*}[snake $units $up]
    set up [expr {!$up}]
  }

  # Cut the walk into chains of equal length
  set count [llength [dict get $families $root]]
  set pieces [dict get $chains_of $root]
  set piece 0
  set done 0
  set chain {}
  foreach unit $ordered {
    lappend chain {*}$unit
    incr done [llength $unit]
    if {$done >= round(double($count) * ($piece + 1) / $pieces) && $piece < $pieces - 1} {
      lappend chains [list $root $chain]
      set chain {}
      incr piece
    }
  }
  lappend chains [list $root $chain]
}

foreach entry $chains {
  set tail [lindex $entry 1 end]
  if {[sync_partner [$tail getName]] ne ""} {
    error "chain ends on synchronizer stage [$tail getName]"
  }
}

# Stitch: scan_in into the head, QN into the next SI, a lockup latch where the branch changes,
# and scan_out = scan_en AND the tail
set tie_nets {}
set lockups 0
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain position kind instance clock"
set index 0
foreach entry $chains {
  lassign $entry root chain

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan_in\[$index\] or scan_out\[$index\] port for chain $index"
  }
  set previous_net [[[port_buffer $scan_in] findITerm Y] getNet]
  set previous ""
  set position 0
  foreach inst $chain {
    set si [$inst findITerm SI]
    set tie_net [$si getNet]
    if {$tie_net ne "NULL"} {
      dict set tie_nets [$tie_net getName] $tie_net
      $si disconnect
    }

    if {$previous ne "" && [dict get $branch_of $previous] ne [dict get $branch_of $inst]} {
      set name "scan_lockup_${index}_$position"
      set latch [odb::dbInst_create $block $lockup_master $name]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $previous_net
      lassign [$previous getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      place_at $latch [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      puts $report "$index $position lockup $name [dict get $branch_of $previous]"
      incr position
      incr lockups
    }

    $si connect $previous_net
    puts $report "$index $position flop [$inst getName] [dict get $branch_of $inst]"
    set previous_net [output_net $inst QN]
    set previous $inst
    incr position
  }

  # Output gate, in place of whatever held scan_out low
  set input [[port_buffer $scan_out] findITerm A]
  set held [$input getNet]
  $input disconnect
  if {$held ne "NULL" && [llength [$held getITerms]] == 1} {
    remove_unloaded [[$held getFirstOutput] getInst]
  }
  set name "scan_out_gate_$index"
  set gate [odb::dbInst_create $block $gate_master $name]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $scan_enable
  set gate_net [odb::dbNet_create $block ${name}_y]
  [$gate findITerm Y] connect $gate_net
  $input connect $gate_net
  lassign [$previous getLocation] x y
  place_at $gate $x $y
  puts $report "$index $position gate $name $root"

  utl::info FLW 902 "Scan chain $index on $root: [llength $chain] flops."
  incr index
}
close $report

if {$index != $chain_total} {
  error "stitched $index chains, planned $chain_total"
}

# Tie cells that held SI low
foreach net [dict values $tie_nets] {
  if {[llength [$net getITerms]] == 1} {
    remove_unloaded [[$net getFirstOutput] getInst]
  }
}

utl::info FLW 903 "Stitched $flop_count scan flops into $index chains with $lockups lockup latches."

# Supplies of the lockups, the output gates and every cell placed so far
global_connect
