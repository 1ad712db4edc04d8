# Clock tree preparation

set block [ord::get_db_block]

# Clock wires go on M5, so the tree is estimated with M5's resistance, not the
# platform's average.
set_wire_rc -clock -layer M5

# SRAM clock pins come off the tree, which would otherwise give the macros a subtree of their
# own. cts_finish.tcl hangs each on the register tree beside it.
set ::dpd_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "macro [$inst getName] has no clocked clk pin"
  }
  lappend ::dpd_sram_clocks [list $inst [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 910 "Took [llength $::dpd_sram_clocks] SRAM clock pins off the tree."

# Divider gates to the middle of their master's registers, where the master's tree starts,
# so that the tree builder starts their subtrees there. cts_finish.tcl puts each gate beside
# the first buffer of the master's tree.
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    set source_pin [sta::sta_to_db_pin $source]
    if {$source_pin eq "NULL" || ![string match ICG* [[[$source_pin getInst] getMaster] getName]]} {
      continue
    }
    set gate [$source_pin getInst]
    set xs {}
    set ys {}
    foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $gate setLocation $x $y
    utl::info FLW 916 [format "%s for %s moved to the middle of its master's registers" [$gate getName] \
      [get_property $clock name]]
  }
}
