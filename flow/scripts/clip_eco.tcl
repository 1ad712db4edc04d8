# Functional ECO of release 1.2 on the timing ECO's final database: STATUS bit 11
#
# The registers that the RTL patch adds or changes are listed below. The new ones get the
# fan-in cones of their next state from the synthesis of the patched RTL, copied cell by cell
# and stopped at registers, clock gates, macros and ports, which keep their names in both
# netlists. Two changes are built by hand from cells that the layout has already, because a
# copied cone would be large: the combiner's flag, whose cone holds the sum-stage-3 adder, and
# the status bit in reply_data[11], whose cone holds the whole reply multiplexer (458 cells).
# Sign-off's equiv check proves the result against the patched synthesis.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DPD_ECO_SOURCE)/6_final.odb
set spef $::env(DPD_ECO_SOURCE)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# The SDC measures the port budgets from the built tree, so the parasitics are read again.
set ::clock_tree_built 1
source $::env(DPD_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

proc report_slack {when} {
  foreach corner $::env(CORNERS) {
    puts [format "clip: %s, %s corner, worst setup %.1f ps, worst hold %.1f ps" $when $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
}

proc is_boundary {master} {
  regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram)} [$master getName]
}

report_slack "before the change"
remove_fillers
global_route -start_incremental

# Registers of the change, named as synthesised
set added_registers {
  {u_datapath.u_combiner.output_clamped$_DFF_P_}
  {u_datapath.u_combiner.dac_clamped$_SDFF_PP0_}
  {u_capture.u_output_packer.word_clamped$_DFF_P_}
  {u_capture.u_output_packer.hold_clamped$_DFFE_PP_}
  {u_capture.u_control.output_clipped$_SDFFE_PP0P_}
}
set changed_registers {
  {u_ctrl.u_receiver.reply_data\[11\]$_DFFE_PP_}
}

# Patched synthesis
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(DPD_CLIP_SYNTH)
set synth_block [[$synth_db getChip] getBlock]

foreach name $added_registers {
  if {[$synth_block findInst $name] eq "NULL"} {
    error "clip: $name is not in the patched synthesis"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "clip: $name is in the release database already"
  }
}
foreach name $changed_registers {
  if {[$synth_block findInst $name] eq "NULL" || [$block findInst $name] eq "NULL"} {
    error "clip: $name is missing from one of the netlists"
  }
}

# New registers, as the scan twins of their synthesised flops
set new_cells {}
foreach name $added_registers {
  set synth_master [[$synth_block findInst $name] getMaster]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} [$synth_master getName] -> drive vt]} {
    error "clip: $name is a [$synth_master getName], not a DFFHQN"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_${vt}] $name]
  lappend new_cells $inst
  set net [odb::dbNet_create $block "clip_[llength $new_cells]_q"]
  [$inst findITerm QN] connect $net
}

# Cone copy: the net of the release database that carries a net of the patched synthesis
set copied 0
proc copy_net {synth_net} {
  global block db copied new_cells net_copy
  if {[info exists net_copy($synth_net)]} {
    return $net_copy($synth_net)
  }
  # A port is read behind the buffer that the flow put on it, as the release's own logic is.
  foreach bterm [$synth_net getBTerms] {
    set port [$block findBTerm [$bterm getName]]
    if {$port eq "NULL"} {
      error "clip: no port [$bterm getName]"
    }
    set net [$port getNet]
    foreach iterm [$net getITerms] {
      if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set net [[[$iterm getInst] findITerm Y] getNet]
        break
      }
    }
    set net_copy($synth_net) $net
    return $net
  }
  set driver [$synth_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "clip: [$synth_net getName] has no driver in the patched synthesis"
  }
  set synth_inst [$driver getInst]
  set pin [[$driver getMTerm] getName]
  if {[is_boundary [$synth_inst getMaster]]} {
    set inst [$block findInst [$synth_inst getName]]
    if {$inst eq "NULL"} {
      error "clip: the release database has no [$synth_inst getName]"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "clip: [$synth_inst getName]/$pin is unconnected in the release database"
    }
    set net_copy($synth_net) $net
    return $net
  }

  # Combinational cell: a copy of it, then its inputs
  incr copied
  set master [$db findMaster [[$synth_inst getMaster] getName]]
  set inst [odb::dbInst_create $block $master clip_cell_$copied]
  lappend new_cells $inst
  set net [odb::dbNet_create $block clip_net_$copied]
  [$inst findITerm $pin] connect $net
  set net_copy($synth_net) $net
  foreach iterm [$synth_inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    [$inst findITerm [[$iterm getMTerm] getName]] connect [copy_net [$iterm getNet]]
  }
  return $net
}

# Combiner flag: overflow from the selects of the output registers
# Bits 0 to 14 of output_i are AO21(select, bit, positive), where select is low on overflow and
# positive is high on a positive one. Bits 4 to 14 of output_q are OA21(positive, bit, negative_n),
# where negative_n is low on a negative overflow. The shared nets are found on those cells.
proc shared_inputs {block pattern first last master_pattern} {
  set counts {}
  set pins {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    set inst [$block findInst [format $pattern $bit]]
    if {$inst eq "NULL"} {
      error "clip: no [format $pattern $bit]"
    }
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    set gate [$driver getInst]
    if {![regexp $master_pattern [[$gate getMaster] getName]]} {
      error "clip: [format $pattern $bit] is fed by a [[$gate getMaster] getName]"
    }
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        set name [[$iterm getNet] getName]
        dict incr counts $name
        dict lappend pins $name [[$iterm getMTerm] getName]
      }
    }
  }
  set shared {}
  dict for {name count} $counts {
    if {$count == $last - $first + 1} {
      dict set shared $name [lsort -unique [dict get $pins $name]]
    }
  }
  return $shared
}

set i_shared [shared_inputs $block {u_datapath.u_combiner.output_i\[%d\]$_DFF_P_} 0 14 {^AO21x}]
set q_shared [shared_inputs $block {u_datapath.u_combiner.output_q\[%d\]$_DFF_P_} 4 14 {^OA21x}]
set select_i ""
set positive_i ""
dict for {name pins} $i_shared {
  if {$pins eq "B"} {
    set positive_i $name
  } elseif {[lsearch -not $pins A*] < 0} {
    set select_i $name
  }
}
set positive_q ""
set negative_q ""
dict for {name pins} $q_shared {
  if {$pins eq "B"} {
    set negative_q $name
  } elseif {[lsearch -not $pins A*] < 0} {
    set positive_q $name
  }
}
if {[dict size $i_shared] != 2 || [dict size $q_shared] != 2 || "" in [list $select_i $positive_i $positive_q $negative_q]} {
  error "clip: overflow selects not found (output_i: $i_shared, output_q: $q_shared)"
}
puts "clip: overflow_i = !$select_i | $positive_i, overflow_q = $positive_q | !$negative_q"

proc add_gate {master_name inputs} {
  global block db copied new_cells
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "clip: no cell $master_name"
  }
  incr copied
  set inst [odb::dbInst_create $block $master clip_cell_$copied]
  lappend new_cells $inst
  set net [odb::dbNet_create $block clip_net_$copied]
  dict for {pin input} $inputs {
    [$inst findITerm $pin] connect $input
  }
  [$inst findITerm Y] connect $net
  return $net
}

set both_low [add_gate NAND2x1_ASAP7_75t_R [dict create A [$block findNet $select_i] B [$block findNet $negative_q]]]
# The OR3 drives the wire to the flag's register, which sits by its clock leaf about 12 um
# away: at x1 it gave 54 ps of slew and left the path 2.7 ps of setup slack (run clip-3).
set overflow [add_gate OR3x4_ASAP7_75t_R [dict create A $both_low B [$block findNet $positive_i] \
  C [$block findNet $positive_q]]]
set combiner_flag [$block findInst {u_datapath.u_combiner.output_clamped$_DFF_P_}]
[$combiner_flag findITerm D] connect $overflow
set net_copy([[[$synth_block findInst {u_datapath.u_combiner.output_clamped$_DFF_P_}] findITerm QN] getNet]) \
  [[$combiner_flag findITerm QN] getNet]

# The other new registers: their cones
foreach name [lrange $added_registers 1 end] {
  set synth_d [[[$synth_block findInst $name] findITerm D] getNet]
  [[$block findInst $name] findITerm D] connect [copy_net $synth_d]
}
foreach name $added_registers {
  set net_copy([[[$synth_block findInst $name] findITerm QN] getNet]) [[[$block findInst $name] findITerm QN] getNet]
}

# STATUS bit 11 in the reply
# The receiver loads reply_data with the status word when it executes a STATUS read, and bit
# 11 of that word was 0. The new next state of reply_data[11] is therefore the old one ORed
# with (state is EXECUTE, a read, address 0x001C, output_clipped), the only case in which it
# changes. Synthesis keeps the state one-hot, EXECUTE in state[3] (entered from IDLE,
# state[0], on the request), and names the command's write flag and address after the
# receiver's outputs loader_write and config_address. Every register here drives QN.
proc register_output {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clip: no register $name"
  }
  return [[$inst findITerm QN] getNet]
}

set receiver u_ctrl.u_receiver
set execute_state_n [register_output [format {%s.state\[3\]$_DFF_P_} $receiver]]
set write_n [register_output [format {%s.loader_write$_DFFE_PP_} $receiver]]
set address_n {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend address_n [register_output [format {%s.config_address\[%d\]$_DFFE_PP_} $receiver $bit]]
}
set clipped_n [[[$block findInst {u_capture.u_control.output_clipped$_SDFFE_PP0P_}] findITerm QN] getNet]

# Low when the state is EXECUTE, address bits 2 to 4 are 1 and the flag is set
set ones_n [add_gate OR5x1_ASAP7_75t_R [dict create A $execute_state_n B [lindex $address_n 2] \
  C [lindex $address_n 3] D [lindex $address_n 4] E $clipped_n]]

# High for a read with address bits 0, 1 and 5 to 15 at 0
set zeros {}
foreach group {{0 1 5 6} {7 8 9 10 11} {12 13 14 15}} {
  set inputs [dict create]
  foreach bit $group pin {A B C D E} {
    if {$bit ne ""} {
      dict set inputs $pin [lindex $address_n $bit]
    }
  }
  if {[llength $group] == 4 && [lindex $group 0] == 0} {
    dict set inputs E $write_n
    lappend zeros [add_gate AND5x1_ASAP7_75t_R $inputs]
  } elseif {[llength $group] == 5} {
    lappend zeros [add_gate AND5x1_ASAP7_75t_R $inputs]
  } else {
    lappend zeros [add_gate AND4x1_ASAP7_75t_R $inputs]
  }
}
set ones [add_gate INVx1_ASAP7_75t_R [dict create A $ones_n]]
set status_term [add_gate AND4x1_ASAP7_75t_R [dict create A $ones B [lindex $zeros 0] C [lindex $zeros 1] \
  D [lindex $zeros 2]]]

set reply [$block findInst [format {%s.reply_data\[11\]$_DFFE_PP_} $receiver]]
set reply_d [$reply findITerm D]
set old_d [$reply_d getNet]
$reply_d disconnect
$reply_d connect [add_gate OR2x2_ASAP7_75t_R [dict create A $old_d B $status_term]]
puts "clip: [llength $new_cells] cells added ([llength $added_registers] registers)"

# What the change added, for the sign-off's frozen table
set changes [open $::env(RESULTS_DIR)/clip_changes.txt w]
foreach name $added_registers {
  puts $changes "register $name"
}
close $changes

# Placement: every new cell at the mean of the pins it connects, over a few rounds
set placed_new {}
foreach inst $new_cells {
  dict set placed_new $inst {}
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SI SE}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $placed_new $other_inst]} {
          set location [dict get $placed_new $other_inst]
        } else {
          set location [$other_inst getLocation]
        }
        if {$location ne {}} {
          incr xs [lindex $location 0]
          incr ys [lindex $location 1]
          incr count
        }
      }
    }
    if {$count > 0} {
      dict set placed_new $inst [list [expr {$xs / $count}] [expr {$ys / $count}]]
    }
  }
}
foreach inst $new_cells {
  set location [dict get $placed_new $inst]
  if {$location eq {}} {
    error "clip: [$inst getName] connects to nothing placed"
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# Clock and scan of the new registers
# Each takes the leaf net of the scan flop nearest to the mean of its pins among those on the
# same clock source in the patched synthesis, moves beside it, and joins its chain just ahead
# of it. A leaf that traces back to another source, such as a gate that is stopped during a
# capture, stops the ECO.
proc clock_source {block net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set chains_file [open $::env(DPD_ECO_SOURCE)/scan_chains.txt]
set chain_lines [split [string trim [read $chains_file]] \n]
close $chains_file
set chain_header [lindex $chain_lines 0]

# Instance names hold backslashes, so the rows are split on blanks, not read as lists.
set chain_rows {}
foreach line [lrange $chain_lines 1 end] {
  lappend chain_rows [split [regsub -all {\s+} [string trim $line] " "] " "]
}

foreach name $added_registers {
  set inst [$block findInst $name]
  set synth_inst [$synth_block findInst $name]
  set source [clock_source $synth_block [[$synth_inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance inf
  foreach iterm [[[$synth_inst findITerm CLK] getNet] getITerms] {
    set neighbour [$block findInst [[$iterm getInst] getName]]
    if {$neighbour eq "NULL" || $neighbour eq $inst || [lsearch -exact $added_registers [$neighbour getName]] >= 0
        || ![regexp {^SDF} [[$neighbour getMaster] getName]]} {
      continue
    }
    lassign [$neighbour getLocation] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance < $best_distance} {
      set best $neighbour
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clip: no scan flop on the clock of $name"
  }
  set leaf [[$best findITerm CLK] getNet]
  set leaf_source [clock_source $block $leaf]
  if {$leaf_source ne $source} {
    error "clip: the leaf of [$best getName] comes from $leaf_source, not from $source"
  }
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]

  # Beside its neighbour, so that its clock wire stays as short as the neighbour's
  $inst setLocation {*}[$best getLocation]
  set scan_in [$best findITerm SI]
  set previous [$scan_in getNet]
  [$inst findITerm SI] connect $previous
  $scan_in disconnect
  $scan_in connect [[$inst findITerm QN] getNet]
  puts [format "clip: %s on %s (%s), placed at %s %.1f um from the mean of its pins, ahead of it in its chain;\
 scan enable %s with %d loads" $name [$leaf getName] $source [$best getName] [expr {$best_distance / double($dbu)}] \
    [[[$best findITerm SE] getNet] getName] [llength [[[$best findITerm SE] getNet] getITerms]]]

  # Chain order: the new flop takes the place of its neighbour, which moves down by one
  set index [lsearch -index 3 -exact $chain_rows [$best getName]]
  if {$index < 0} {
    error "clip: [$best getName] is on no chain"
  }
  lassign [lindex $chain_rows $index] chain position kind neighbour_name clock
  set rows {}
  foreach row $chain_rows {
    lassign $row row_chain row_position row_kind row_name row_clock
    if {$row_chain == $chain && $row_position >= $position} {
      incr row_position
    }
    lappend rows [list $row_chain $row_position $row_kind $row_name $row_clock]
  }
  lappend rows [list $chain $position flop $name $clock]
  set chain_rows [lsort -command {apply {{a b} {
    if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $a 0] - [lindex $b 0]}] }
    return [expr {[lindex $a 1] - [lindex $b 1]}]
  }}} $rows]
}

# The combinational cells again, with the registers fixed beside their leaves, each at the mean
# of the drivers of its inputs and the loads of its output. The loads of a shared input net
# would pull a gate away from the register that it feeds.
set registers {}
foreach name $added_registers {
  dict set registers [$block findInst $name] 1
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $registers $inst]} {
      continue
    }
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set driver [$net getFirstOutput]
        set others [expr {$driver eq "NULL" ? {} : [list $driver]}]
      } else {
        set others [$net getITerms]
      }
      foreach other $others {
        set other_inst [$other getInst]
        if {$other_inst ne $inst} {
          lassign [$other_inst getLocation] x y
          incr xs $x
          incr ys $y
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
    }
  }
}

set chains_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chains_file $chain_header
foreach row $chain_rows {
  puts $chains_file [join $row " "]
}
close $chains_file

# Setup of the touched paths, both corners loaded
# The release's paths keep the timing ECO's margins already, so the repair changes only paths
# that this change brought under its margin. Hold follows one corner a session, and the
# legalization and global route after it (flow/scripts/eco_repair.tcl, phases hold and finish).
report_slack "after the change, new nets estimated"
repair_timing -setup -setup_margin $::env(DPD_ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal -verbose
report_slack "after setup repair, new nets estimated"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/clip_congestion.rpt
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_setup.odb
