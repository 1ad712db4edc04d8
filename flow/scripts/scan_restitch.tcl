# Scan chains restitched by clock-tree leaf, once the tree is built and legal

source $::env(DPD_FLOW)/scripts/netlist_edit.tcl

# The tree stage sources this file inside a procedure, so the state that the procedures below
# share is global. Every name starts with restitch_, to leave the stage's own variables alone.
global restitch_x restitch_y restitch_location restitch_leaf restitch_flops_on restitch_units \
  restitch_children restitch_gated restitch_gates_met restitch_rows restitch_row_height restitch_taken
set restitch_start [clock milliseconds]
set restitch_block [ord::get_db_block]

# First driver above a net that is not a buffer: {inst INST} or {port NAME}
proc restitch_driver {net} {
  while {1} {
    if {$net eq "NULL"} {
      return {open ""}
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports] != 1} {
        error "net [$net getName] has no driver"
      }
      return [list port [[lindex $ports 0] getName]]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Nets from a register's clock pin up to the clock port, through buffers and gates, the
# register's branch (the nearest gate or port upstream) and the port
proc restitch_trail {inst} {
  set net [[$inst findITerm CLK] getNet]
  set nets {}
  set branch ""
  while {1} {
    lappend nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set root [[lindex [$net getBTerms] 0] getName]
      if {$branch eq ""} {
        set branch $root
      }
      return [list $nets $branch $root]
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      if {$branch eq ""} {
        set branch [$source getName]
      }
      set net [[$source findITerm CLK] getNet]
    } elseif {[is_buffer $source]} {
      set net [[$source findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by [$source getName] ($master)"
    }
  }
}

# A synchronizer's first stage is always followed by its second, as in the placement stage.
proc sync_partner {name} {
  if {[regsub {(_sync[./]stage\\?\[)0(\\?\])} $name {\11\2} partner]} {
    return $partner
  }
  return ""
}

proc restitch_is_lockup {inst} {
  string match scan_lockup_* [$inst getName]
}

# Of some groups of flops, each {flops ...}, the one with the flop nearest the end of the
# walk so far
proc restitch_nearest {groups} {
  set best 0
  set best_distance ""
  set i 0
  foreach group $groups {
    foreach inst [lindex $group 0] {
      lassign [dict get $::restitch_location $inst] x y
      set distance [expr {abs($x - $::restitch_x) + abs($y - $::restitch_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    incr i
  }
  return $best
}

# Chains as stitched, traced back from each scan_out
set restitch_chain_total $::env(DPD_SCAN_CHAINS)
set restitch_old {}
set restitch_old_lockups {}
set restitch_gates {}
for {set index 0} {$index < $restitch_chain_total} {incr index} {
  set port [$restitch_block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL"} {
    error "no port scan_out\[$index\]"
  }
  lassign [restitch_driver [$port getNet]] kind gate
  if {$kind ne "inst" || [$gate getName] ne "scan_out_gate_$index"} {
    error "scan_out\[$index\] is not driven by scan_out_gate_$index"
  }
  dict set restitch_gates $index $gate
  set chain {}
  lassign [restitch_driver [[$gate findITerm A] getNet]] kind source
  while {$kind eq "inst"} {
    set master [[$source getMaster] getName]
    if {[string match SDFH* $master]} {
      set pin SI
    } elseif {[string match DLL* $master] && [restitch_is_lockup $source]} {
      set pin D
      lappend restitch_old_lockups $source
    } else {
      error "chain $index passes through [$source getName] ($master)"
    }
    if {$source in $chain} {
      error "chain $index is a loop at [$source getName]"
    }
    set chain [linsert $chain 0 $source]
    lassign [restitch_driver [[$source findITerm $pin] getNet]] kind source
  }
  if {$kind eq "open"} {
    error "chain $index is open at [[lindex [list $gate {*}$chain] end] getName]"
  }
  if {$source ne "scan_in\[$index\]"} {
    error "chain $index starts at port $source, not at scan_in\[$index\]"
  }
  dict set restitch_old $index $chain
}

# Every scan flop is on exactly one chain.
set restitch_chain_of {}
dict for {index chain} $restitch_old {
  foreach inst $chain {
    if {[restitch_is_lockup $inst]} {
      continue
    }
    if {[dict exists $restitch_chain_of $inst]} {
      error "[$inst getName] is on chains [dict get $restitch_chain_of $inst] and $index"
    }
    dict set restitch_chain_of $inst $index
  }
}
set restitch_flop_count [dict size $restitch_chain_of]
set restitch_location {}
foreach inst [dict keys $restitch_chain_of] {
  dict set restitch_location $inst [$inst getLocation]
}
foreach inst [$restitch_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $restitch_chain_of $inst]} {
    error "scan flop [$inst getName] is on no chain"
  }
}

# Clock tree above the scan flops. Nets below a buffer are children of its input net, and
# the output net of a gate starts a branch of its own.
set restitch_branch {}
set restitch_leaf {}
set restitch_family {}
set restitch_parent {}
set restitch_children {}
set restitch_gated {}
set restitch_flops_on {}
foreach inst [dict keys $restitch_chain_of] {
  lassign [restitch_trail $inst] nets branch root
  dict set restitch_branch $inst $branch
  dict set restitch_leaf $inst [lindex $nets 0]
  dict set restitch_family $inst $root
  dict lappend restitch_flops_on [lindex $nets 0] $inst
  foreach net [lrange $nets 0 end-1] parent [lrange $nets 1 end] {
    if {[dict exists $restitch_parent $net]} {
      break
    }
    dict set restitch_parent $net $parent
    if {[string match ICG* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
      dict lappend restitch_gated $parent $net
    } else {
      dict lappend restitch_children $parent $net
    }
  }
}

proc restitch_leaf_changes {chains} {
  set changes 0
  foreach chain $chains {
    set previous ""
    foreach inst $chain {
      if {[restitch_is_lockup $inst]} {
        continue
      }
      if {$previous ne "" && [dict get $::restitch_leaf $previous] ne [dict get $::restitch_leaf $inst]} {
        incr changes
      }
      set previous $inst
    }
  }
  return $changes
}
set restitch_changes_before [restitch_leaf_changes [dict values $restitch_old]]

# Chains of each family in index order, with their lengths as stitched
set restitch_family_chains {}
dict for {index chain} $restitch_old {
  set flops [lmap inst $chain { expr {[restitch_is_lockup $inst] ? [continue] : $inst} }]
  set roots [lsort -unique [lmap inst $flops { dict get $restitch_family $inst }]]
  if {[llength $roots] != 1} {
    error "chain $index spans the clock families $roots"
  }
  dict lappend restitch_family_chains [lindex $roots 0] [list $index [llength $flops]]
}

# Units: a flop, or a synchronizer's two stages where both are on one branch. A pair goes
# with the leaf of its first stage.
set restitch_second {}
foreach inst [dict keys $restitch_chain_of] {
  set partner [sync_partner [$inst getName]]
  if {$partner eq ""} {
    continue
  }
  set second [$restitch_block findInst $partner]
  if {$second ne "NULL" && [dict exists $restitch_chain_of $second]
      && [dict get $restitch_branch $second] eq [dict get $restitch_branch $inst]} {
    dict set restitch_second $second $inst
  }
}
set restitch_units {}
dict for {net flops} $restitch_flops_on {
  foreach inst $flops {
    if {[dict exists $restitch_second $inst]} {
      continue
    }
    set partner [sync_partner [$inst getName]]
    set second [expr {$partner eq "" ? "NULL" : [$restitch_block findInst $partner]}]
    if {$second ne "NULL" && [dict exists $restitch_second $second]} {
      dict lappend restitch_units $net [list $inst $second]
    } else {
      dict lappend restitch_units $net [list $inst]
    }
  }
}

# Flops below a net within its branch, and below it through gates too
proc restitch_branch_flops {net} {
  set flops {}
  if {[dict exists $::restitch_flops_on $net]} {
    set flops [dict get $::restitch_flops_on $net]
  }
  if {[dict exists $::restitch_children $net]} {
    foreach child [dict get $::restitch_children $net] {
      lappend flops {*}[restitch_branch_flops $child]
    }
  }
  return $flops
}

proc restitch_all_flops {net} {
  set flops {}
  if {[dict exists $::restitch_flops_on $net]} {
    set flops [dict get $::restitch_flops_on $net]
  }
  foreach table {restitch_children restitch_gated} {
    if {[dict exists [set ::$table] $net]} {
      foreach child [dict get [set ::$table] $net] {
        lappend flops {*}[restitch_all_flops $child]
      }
    }
  }
  return $flops
}

# Walk of one leaf's units, each step to the nearest unit left
proc restitch_walk_leaf {net} {
  set units [dict get $::restitch_units $net]
  set walk {}
  while {[llength $units] > 0} {
    set next [restitch_nearest [lmap unit $units { list [lrange $unit 0 0] }]]
    set unit [lindex $units $next]
    set units [lreplace $units $next $next]
    lappend walk $unit
    lassign [[lindex $unit end] getLocation] ::restitch_x ::restitch_y
  }
  return $walk
}

# Walk of a net's subtree within its branch. The net's own flops and the leaves below it are
# siblings and are walked one after another, each leaf whole, and a child with a subtree of
# its own is walked whole, nearest first. Gates met on the way are kept for later.
proc restitch_walk_net {net} {
  if {[dict exists $::restitch_gated $net]} {
    lappend ::restitch_gates_met {*}[dict get $::restitch_gated $net]
  }
  set leaves {}
  if {[dict exists $::restitch_units $net]} {
    lappend leaves $net
  }
  set subtrees {}
  if {[dict exists $::restitch_children $net]} {
    foreach child [dict get $::restitch_children $net] {
      if {[dict exists $::restitch_children $child] || [dict exists $::restitch_gated $child]} {
        lappend subtrees $child
      } elseif {[dict exists $::restitch_units $child]} {
        lappend leaves $child
      }
    }
  }

  # A subtree without flops of this branch leads only to gates.
  set items {}
  set walk {}
  foreach child $subtrees {
    set flops [restitch_branch_flops $child]
    if {[llength $flops] == 0} {
      restitch_walk_net $child
    } else {
      lappend items [list $flops subtree $child]
    }
  }
  if {[llength $leaves] > 0} {
    set flops {}
    foreach leaf $leaves {
      lappend flops {*}[dict get $::restitch_flops_on $leaf]
    }
    lappend items [list $flops leaves $leaves]
  }
  while {[llength $items] > 0} {
    set next [restitch_nearest $items]
    lassign [lindex $items $next] flops kind what
    set items [lreplace $items $next $next]
    if {$kind eq "subtree"} {
      lappend walk {*}[restitch_walk_net $what]
      continue
    }
    set leaves [lmap leaf $what { list [dict get $::restitch_flops_on $leaf] $leaf }]
    while {[llength $leaves] > 0} {
      set next [restitch_nearest $leaves]
      set leaf [lindex $leaves $next 1]
      set leaves [lreplace $leaves $next $next]
      lappend walk {*}[restitch_walk_leaf $leaf]
    }
  }
  return $walk
}

# Walk of a branch, then of each branch below it, nearest first, so that every branch is
# entered once
proc restitch_walk_branch {top} {
  set ::restitch_gates_met {}
  set walk [restitch_walk_net $top]
  set below [lmap net $::restitch_gates_met { list [restitch_all_flops $net] $net }]
  while {[llength $below] > 0} {
    set next [restitch_nearest $below]
    set net [lindex $below $next 1]
    set below [lreplace $below $next $next]
    lappend walk {*}[restitch_walk_branch $net]
  }
  return $walk
}

# Walk of each family from the scan input of its first chain, cut at the lengths of its
# chains as stitched. A cut never splits a synchronizer pair: the pair swaps places with the
# next single flop.
set restitch_new {}
dict for {root entries} $restitch_family_chains {
  set entries [lsort -integer -index 0 $entries]
  set first [lindex $entries 0 0]
  set box [[$restitch_block findBTerm "scan_in\[$first\]"] getBBox]
  set restitch_x [$box xMin]
  set restitch_y [$box yMin]
  set units [restitch_walk_branch [[$restitch_block findBTerm $root] getNet]]

  set walked [llength [concat {*}$units]]
  set planned [tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 1 }]]
  if {$walked != $planned} {
    error "the walk of $root holds $walked flops, its chains $planned"
  }
  set position 0
  set pieces {}
  foreach entry $entries {
    set length [lindex $entry 1]
    set piece {}
    while {[llength $piece] < $length} {
      set unit [lindex $units $position]
      if {[llength $piece] + [llength $unit] > $length} {
        set single [lsearch -start $position [lmap unit $units { llength $unit }] 1]
        if {$single < 0} {
          error "no single flop to close a chain of $root before [[lindex $unit 0] getName]"
        }
        set units [linsert [lreplace $units $single $single] $position [lindex $units $single]]
        set unit [lindex $units $position]
      }
      lappend piece {*}$unit
      incr position
    }
    lappend pieces $piece
  }

  # Output gates stay where they are. Each piece goes to the chain of its length whose gate
  # lies nearest its tail, so that few tails drive a long wire to their gate.
  set pairs {}
  foreach piece $pieces {
    lassign [[lindex $piece end] getLocation] x y
    foreach entry $entries {
      lassign $entry index length
      if {$length == [llength $piece]} {
        lassign [[dict get $restitch_gates $index] getLocation] gate_x gate_y
        lappend pairs [list [expr {abs($gate_x - $x) + abs($gate_y - $y)}] $piece $index]
      }
    }
  }
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance piece index
    if {![dict exists $restitch_new $index] && $piece ni [dict values $restitch_new]} {
      dict set restitch_new $index $piece
    }
  }
  foreach entry $entries {
    if {![dict exists $restitch_new [lindex $entry 0]]} {
      error "chain [lindex $entry 0] of $root got no piece of the walk"
    }
  }
}
set restitch_placed [lsort -unique [concat {*}[dict values $restitch_new]]]
if {[llength $restitch_placed] != $restitch_flop_count || [llength [concat {*}[dict values $restitch_new]]] != $restitch_flop_count} {
  error "the new chains hold [llength $restitch_placed] distinct flops, the old ones $restitch_flop_count"
}
foreach index [dict keys $restitch_new] {
  set tail [lindex [dict get $restitch_new $index] end]
  if {[sync_partner [$tail getName]] ne ""} {
    error "chain $index ends on synchronizer stage [$tail getName]"
  }
}

# Free legal spots: the rows, and the cells on each
set restitch_rows {}
foreach row [$restitch_block getRows] {
  set box [$row getBBox]
  dict lappend restitch_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set restitch_row_height [[[lindex [$restitch_block getRows] 0] getSite] getHeight]
set restitch_row_origin [tcl::mathfunc::min {*}[dict keys $restitch_rows]]
set restitch_taken {}
foreach inst [$restitch_block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  set row [expr {([$box yMin] - $restitch_row_origin) / $restitch_row_height}]
  for {set y [expr {$restitch_row_origin + $row * $restitch_row_height}]} {$y < [$box yMax]} {incr y $restitch_row_height} {
    if {[dict exists $restitch_rows $y]} {
      dict lappend restitch_taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Places a cell on the free sites nearest a point, searching rows further away until one
# has room
proc restitch_place {inst x y} {
  set width [[$inst getMaster] getWidth]
  set height $::restitch_row_height
  set best ""
  for {set reach 8} {$best eq "" && $reach < 4096} {set reach [expr {4 * $reach}]} {
    dict for {row_y spans} $::restitch_rows {
      if {abs($row_y - $y) > $reach * $height} {
        continue
      }
      set taken [expr {[dict exists $::restitch_taken $row_y] ? [dict get $::restitch_taken $row_y] : {}}]
      set taken [lsort -integer -index 0 $taken]
      foreach span $spans {
        lassign $span span_x0 span_x1 orient site
        set gap_x0 $span_x0
        foreach interval [concat $taken [list [list $span_x1 $span_x1]]] {
          lassign $interval taken_x0 taken_x1
          if {$taken_x1 <= $gap_x0 && $taken_x0 < $span_x1} {
            continue
          }
          set gap_x1 [expr {min($taken_x0, $span_x1)}]
          if {$gap_x1 - $gap_x0 >= $width} {
            set spot [expr {max($gap_x0, min($x, $gap_x1 - $width))}]
            set spot [expr {$span_x0 + int(ceil(double($spot - $span_x0) / $site)) * $site}]
            if {$spot + $width > $gap_x1} {
              set spot [expr {$spot - $site}]
            }
            set cost [expr {abs($spot - $x) + abs($row_y - $y)}]
            if {$spot >= $gap_x0 && ($best eq "" || $cost < [lindex $best 0])} {
              set best [list $cost $spot $row_y $orient]
            }
          }
          set gap_x0 [expr {max($gap_x0, $taken_x1)}]
          if {$gap_x0 >= $span_x1} {
            break
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "no free row for [$inst getName] near ($x, $y)"
  }
  lassign $best cost spot row_y orient
  $inst setOrient $orient
  $inst setLocation $spot $row_y
  $inst setPlacementStatus PLACED
  dict lappend ::restitch_taken $row_y [list $spot [expr {$spot + $width}]]
}

# Old order off: every scan input and output gate input, and every lockup latch
set restitch_loose {}
dict for {index chain} $restitch_old {
  foreach inst $chain {
    set pin [$inst findITerm [expr {[restitch_is_lockup $inst] ? "D" : "SI"}]]
    lappend restitch_loose [[$pin getNet] getName]
    $pin disconnect
  }
  set pin [[dict get $restitch_gates $index] findITerm A]
  lappend restitch_loose [[$pin getNet] getName]
  $pin disconnect
}

# Removes a net and the buffers below it, which fed only scan inputs
proc restitch_drop_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      error "net [$net getName] of a lockup still drives [$inst getName]"
    }
    restitch_drop_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

foreach latch $restitch_old_lockups {
  set iterm [$latch findITerm CLK]
  lappend restitch_loose [[$iterm getNet] getName]
  $iterm disconnect
  restitch_drop_net [[$latch findITerm Q] getNet]
  odb::dbInst_destroy $latch
}

# New order: scan_in into the head, QN into the next SI, a lockup latch on the clock of the
# flop before it where the branch changes, and the tail into the output gate
set restitch_lockup_master [[ord::get_db] findMaster $::env(DPD_SCAN_LOCKUP_CELL)]
set restitch_lockups 0
set restitch_record {}
foreach index [lsort -integer [dict keys $restitch_new]] {
  set chain [dict get $restitch_new $index]
  set scan_in [$restitch_block findBTerm "scan_in\[$index\]"]
  set loads [$scan_in getNet]
  set buffer [[lindex [$loads getITerms] 0] getInst]
  if {[llength [$loads getITerms]] != 1 || ![is_buffer $buffer]} {
    error "scan_in\[$index\] has no port buffer"
  }
  set previous_net [[$buffer findITerm Y] getNet]
  set previous ""
  set position 0
  set expected {}
  foreach inst $chain {
    if {$previous ne "" && [dict get $restitch_branch $previous] ne [dict get $restitch_branch $inst]} {
      set name "scan_lockup_${index}_$position"
      set latch [odb::dbInst_create $restitch_block $restitch_lockup_master $name]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $restitch_block ${name}_q]
      [$latch findITerm Q] connect $previous_net
      restitch_place $latch {*}[$previous getLocation]
      lappend restitch_record "$index $position lockup $name [dict get $restitch_branch $previous]"
      lappend expected $latch
      incr position
      incr restitch_lockups
    }
    [$inst findITerm SI] connect $previous_net
    lappend restitch_record "$index $position flop [$inst getName] [dict get $restitch_branch $inst]"
    lappend expected $inst
    set previous_net [[$inst findITerm QN] getNet]
    set previous $inst
    incr position
  }

  set gate [dict get $restitch_gates $index]
  [$gate findITerm A] connect $previous_net
  lappend restitch_record "$index $position gate [$gate getName] [dict get $restitch_family $previous]"
  dict set restitch_new $index $expected
}

# Buffers and nets that fed the old order alone
foreach name $restitch_loose {
  set net [$restitch_block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
  } elseif {[is_buffer [$driver getInst]]} {
    remove_unloaded [$driver getInst]
  }
}
foreach name $restitch_loose {
  set net [$restitch_block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# The new order, traced back from each scan_out
dict for {index expected} $restitch_new {
  set chain {}
  set gate [$restitch_block findInst scan_out_gate_$index]
  lassign [restitch_driver [[$gate findITerm A] getNet]] kind source
  while {$kind eq "inst" && [llength $chain] <= [llength $expected]} {
    set chain [linsert $chain 0 $source]
    set pin [expr {[restitch_is_lockup $source] ? "D" : "SI"}]
    lassign [restitch_driver [[$source findITerm $pin] getNet]] kind source
  }
  if {$chain ne $expected || $source ne "scan_in\[$index\]"} {
    error "chain $index as connected differs from its new order"
  }
}
foreach name $restitch_loose {
  set net [$restitch_block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [[lindex [$net getITerms] 0] isOutputSignal]
      && [is_buffer [[lindex [$net getITerms] 0] getInst]]} {
    error "buffer [[[lindex [$net getITerms] 0] getInst] getName] drives nothing"
  }
}

set restitch_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $restitch_file "# chain position kind instance clock"
puts $restitch_file [join $restitch_record "\n"]
close $restitch_file

# Supplies of the new lockups
global_connect

set restitch_changes_after [restitch_leaf_changes [dict values $restitch_new]]
utl::info FLW 904 [format "Restitched %d scan flops into %d chains by clock-tree leaf in %.1f s: lockup latches %d -> %d, leaf changes %d -> %d." \
  $restitch_flop_count [dict size $restitch_new] [expr {([clock milliseconds] - $restitch_start) / 1000.0}] \
  [llength $restitch_old_lockups] $restitch_lockups $restitch_changes_before $restitch_changes_after]
