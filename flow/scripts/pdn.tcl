# Power grid
#
# M1 and M2 rails, M5 and M6 straps, and an M8/M9 mesh. M8 runs east to west directly over
# M6, and M7 joins the two only in the gaps between the reserved M7 bands. The macros' M4
# supply pins are joined by M5 straps of their own.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# VDD and VSS straps alternate every 2.7 um on M6, and M8 repeats them.
set strap_pitch 5.4
set m6_width 0.288
set m6_offset 0.513
set m8_width 0.544
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$strap_pitch / 2 - $m6_width}] \
  -pitch $strap_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$strap_pitch / 2 - $m8_width}] \
  -pitch $strap_pitch -offset [expr {$m6_offset + ($m6_width - $m8_width) / 2}]

# M7 straps, one VDD and VSS pair in each gap between reserved bands. After the grid is
# built they are cut back to pads under M8 (pdn_m7_pads.tcl).
set m7_width 0.544
set m7_spacing 1.0
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend reserved [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}
if {[llength $reserved] == 0} {
  error "no M7 reservation in the floorplan"
}
set reserved [lsort -real -index 0 $reserved]
set edges [list $core_x0]
foreach band $reserved {
  lappend edges {*}$band
}
lappend edges $core_x1
foreach {gap_x0 gap_x1} $edges {
  set gap_x0 [expr {max($gap_x0, $core_x0)}]
  set gap_x1 [expr {min($gap_x1, $core_x1)}]
  set pair [expr {2 * $m7_width + $m7_spacing}]
  if {$gap_x1 - $gap_x0 < $pair + 2.0} {
    continue
  }
  set offset [expr {($gap_x0 + $gap_x1 - $pair) / 2 - $core_x0}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch [expr {$core_x1 - $core_x0}] -offset $offset -number_of_straps 1
}

# M9 straps over the whole die
add_pdn_stripe -grid core -layer M9 -width 1.0 -spacing 4.4 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: M5 straps over the M4 supply pins, kept 1.2 um from the pin edge either way
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
define_pdn_grid -name macros -macro -cells [dict keys $macro_masters] -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 1.32 -pitch 2.88 -offset 1.2
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
