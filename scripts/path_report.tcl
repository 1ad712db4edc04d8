# Worst paths of the final layout at one corner and mode, with the supply estimate's entry into clk_dpd

foreach name {DPD_PATH_DB DPD_PATH_SPEF DPD_PATH_SDC DPD_PATH_CORNER} {
  if {![info exists ::env($name)] || ![file exists $::env($name)] && $name ne "DPD_PATH_CORNER"} {
    puts "PATH REPORT FAIL: $name is not set or names no file"
    exit 1
  }
}
set corner $::env(DPD_PATH_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(DPD_PATH_DB)
set ::clock_tree_built 1
read_sdc $::env(DPD_PATH_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(DPD_PATH_SPEF)

puts "Path report: corner $corner, [file tail $::env(DPD_PATH_SDC)], extracted parasitics"
set delay [expr {$corner eq "slow" ? "max" : "min"}]
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay $delay -digits 1 -fields {fanout cap slew}

# The supply estimate enters clk_dpd as an ordinary single-cycle path.
set estimate [get_cells -quiet u_supply.supply_est*]
set row_register [get_cells -quiet u_datapath.supply\[*]
if {[llength $estimate] == 0 || [llength $row_register] == 0} {
  puts "PATH REPORT FAIL: supply estimate registers not found"
  exit 1
}
puts "Supply estimate into clk_dpd"
report_checks -path_delay min_max -from $estimate -to $row_register -digits 1
