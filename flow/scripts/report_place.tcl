# Placed design summary: slack by clock group, worst paths, utilization, cells and Vt mix
#
# Run through the flow (make place-report) on DPD_CHECK_DB, with the project's SDC and
# placement parasitics. Clocks are ideal until the tree is built.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DPD_CHECK_DB)
read_sdc $::env(DPD_ROOT)/constraints/urmia_dpd_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

# Slack by group
puts "Slack by path group (ps)"
puts [format "  %-12s %10s %12s %10s %12s" group "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach group {clk_dpd clk_half clk_qtr env_clk hclk} {
  set line [list $group]
  foreach {delay corner} {max slow min fast} {
    set worst ""
    set total 0.0
    if {[catch {find_timing_paths -path_delay $delay -corner $corner -path_group $group \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0} violating]} {
      break
    }
    foreach path_end $violating {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      set total [expr {$total + $slack}]
    }
    if {$worst eq ""} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -path_group $group]
      if {[llength $paths] == 0} {
        break
      }
      set worst [get_property [lindex $paths 0] slack]
    }
    lappend line $worst $total
  }
  if {[llength $line] == 5} {
    puts [format "  %-12s %10.1f %12.1f %10.1f %12.1f" {*}$line]
  }
}

# Worst setup paths at SS
puts "\nWorst setup paths at SS"
puts [format "  %8s %6s  %s" slack depth "start -> end"]
foreach path_end [lrange [find_timing_paths -path_delay max -corner slow -group_path_count 10 \
                    -endpoint_path_count 1 -sort_by_slack] 0 9] {
  set instances {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set instance [get_property $pin full_name]
    lappend instances [file dirname $instance]
  }
  set stages [expr {[llength [lsort -unique $instances]] - 2}]
  puts [format "  %8.1f %6d  %s -> %s" [get_property $path_end slack] $stages \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# Utilization, cells and Vt mix
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set area 0.0
set cells 0
set by_vt [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr by_vt $vt
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "\nUtilization %.1f%% (cells, taps and macros over a %.0f um2 core)" \
  [expr {100.0 * $area / $core_area}] $core_area]
puts "Standard cells $cells, macros [expr {[llength [$block getInsts]] - $cells}]"
dict for {vt count} $by_vt {
  puts [format "  %-3s %7d  %5.1f%%" ${vt}VT $count [expr {100.0 * $count / $cells}]]
}

# Utilization of each channel in the macro band
source $::env(DPD_FLOW)/scripts/band_geometry.tcl
set geometry [band_geometry]
dict with geometry {}
set channels {}
for {set tap 0} {$tap < $taps} {incr tap} {
  set x0 [expr {$band_x0 + $tap * $tile_width + $table_width}]
  lappend channels "tap $tap" $x0 [expr {$x0 + $tap_channel}]
}
set x0 [expr {$capture_x0 + $capture_width}]
lappend channels capture $x0 [expr {$x0 + $capture_channel}]
set y0 $band_y0
set y1 [expr {$band_y0 + $band_height}]

puts "\nBand channels (cells with their centre inside; filler and decap left out)"
puts [format "  %-8s %8s %8s %10s %10s %6s" channel x0 width "row um2" "cell um2" util]
foreach {name x0 x1} $channels {
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set left [expr {max($x0, double([$box xMin]) / $dbu)}]
    set right [expr {min($x1, double([$box xMax]) / $dbu)}]
    set bottom [expr {double([$box yMin]) / $dbu}]
    if {$right > $left && $bottom >= $y0 && $bottom < $y1} {
      set row_area [expr {$row_area + ($right - $left) * double([$box dy]) / $dbu}]
    }
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
  }
  set share [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
  puts [format "  %-8s %8.1f %8.1f %10.0f %10.0f %5.1f%%" $name $x0 [expr {$x1 - $x0}] $row_area $cell_area $share]
}
