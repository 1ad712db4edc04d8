# Placement checks for CI: constraints, macros and supplies
#
# Run through the flow (make ci-place) on the globally placed database in DPD_CHECK_DB.
# make ci-place-broken runs it on a broken copy of the database and of the SDC.
# Fails on an SDC line that warns or matches nothing, an unconstrained endpoint, an
# illegal macro and a supply pin that does not reach the grid.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DPD_CHECK_DB)

set block [ord::get_db_block]
set failures 0

proc verdict {check problems summary} {
  global failures
  if {[llength $problems] == 0} {
    puts "PASS $check: $summary"
    return
  }
  incr failures
  puts "FAIL $check: $summary"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  if {[llength $problems] > 20} {
    puts "  ... [expr {[llength $problems] - 20}] more"
  }
}

proc warning_lines {text} {
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {\[(WARNING|ERROR)} $line] || [regexp {^(Warning|Error)} $line]} {
      lappend found [string trim $line]
    }
  }
  return $found
}

# Constraints, read afresh from the project's SDC (or DPD_CHECK_SDC)
set sdc $::env(DPD_ROOT)/constraints/urmia_dpd_func.sdc
if {[info exists ::env(DPD_CHECK_SDC)]} {
  set sdc $::env(DPD_CHECK_SDC)
}
utl::teeStringBegin
set read_failed [catch {read_sdc $sdc} message]
set log [utl::teeStringEnd]
set problems [warning_lines $log]
if {$read_failed} {
  lappend problems $message
}
verdict sdc $problems "[file tail $sdc] read without a warning"

# Endpoints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set log [utl::teeStringEnd]
set problems {}
foreach line [split $log "\n"] {
  if {[string trim $line] ne ""} {
    lappend problems [string trim $line]
  }
}
verdict constrained $problems "check_setup reports no unconstrained endpoint, unclocked register or missing delay"

# Macros: fixed, inside the core, on the grid, apart from each other
set core [$block getCoreArea]
set problems {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$macro getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  lassign [$macro getOrigin] x y
  if {$x % 1 != 0 || $y % 1 != 0} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $macro || [$other getName] < $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] \
        && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
verdict macros $problems "[llength $macros] macros fixed inside the core without overlap"

# Supplies: every supply pin on its net, and each net's grid whole and on every macro.
# Standard cells are not legalized yet, so their rails are judged after detailed placement.
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}

# M8 and M9 carry no resistance in the platform; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net_name -error_file $::env(REPORTS_DIR)/ci_place_$net_name.rpt} message]} {
    lappend problems "$net_name grid: $message"
  } elseif {!$message} {
    lappend problems "$net_name grid has unconnected nodes, see $::env(REPORTS_DIR)/ci_place_$net_name.rpt"
  }
}
verdict supply $problems "every supply pin on its net and reached by the grid"

if {$failures > 0} {
  puts "ci_place_checks: $failures checks failed"
  exit 1
}
puts "ci_place_checks: all checks passed"
