# Pin shapes and access points of given pins against the global routing grid

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(DPD_PROBE_DB)
set block [ord::get_db_block]

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "access probe: $::env(DPD_PROBE_DB) has no global routing grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

# Nearest grid line and the distance to it (dbu)
proc nearest {lines value} {
  set best [lindex $lines 0]
  foreach line $lines {
    if {abs($line - $value) < abs($best - $value)} {
      set best $line
    }
  }
  return [list $best [expr {$value - $best}]]
}

foreach name [split [string trim $::env(DPD_PROBE_PINS)] " "] {
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "access probe: no instance for the pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  lassign [$inst getOrigin] origin_x origin_y
  set orient [$inst getOrient]
  puts "ACCESS PROBE $name: [[$inst getMaster] getName] at ($origin_x, $origin_y) $orient,\
    net [[$iterm getNet] getName]"
  if {$orient ne "R0"} {
    puts "ACCESS PROBE $name: shapes are given relative to the master, since the instance is not R0"
    set origin_x 0
    set origin_y 0
  }
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {![string match M* $layer]} {
        continue
      }
      set x0 [expr {$origin_x + [$box xMin]}]
      set y0 [expr {$origin_y + [$box yMin]}]
      set x1 [expr {$origin_x + [$box xMax]}]
      set y1 [expr {$origin_y + [$box yMax]}]
      puts "ACCESS PROBE $name: shape $layer ($x0, $y0) ($x1, $y1), nearest grid lines x\
        [nearest $grid_x $x0] / [nearest $grid_x $x1], y [nearest $grid_y $y0] / [nearest $grid_y $y1]"
    }
  }
  set points [$iterm getPrefAccessPoints]
  if {[llength $points] == 0} {
    puts "ACCESS PROBE $name: no preferred access point stored"
  }
  foreach point $points {
    lassign [$point getPoint] x y
    set x [expr {$origin_x + $x}]
    set y [expr {$origin_y + $y}]
    puts "ACCESS PROBE $name: preferred access point ($x, $y) [[$point getLayer] getName],\
      nearest grid lines x [nearest $grid_x $x], y [nearest $grid_y $y]"
  }
}
