# Port timing of the hand-off views at one corner, for scripts/check_views.py

set corner $::env(DPD_VIEW_CORNER)
set label [dict get {slow SS fast FF} $corner]
set step $::env(DPD_VIEW_STEP)
set sdc $::env(DPD_VIEW_SDC)
set netlist $::env(DPD_VIEW_NETLIST)
set output_file $::env(DPD_VIEW_SLACKS)

foreach file [list $sdc $netlist] {
  if {![file exists $file]} {
    puts "CHECK VIEWS FAIL: no $file"
    exit 1
  }
}

# One line per timing path: side, check, slack (ns), endpoint, startpoint, launching and
# capturing clock; with a list of pins, only the paths that end there
proc write_slacks {file {ends {}}} {
  set output [open $file w]
  set to [expr {[llength $ends] ? [list -to $ends] : {}}]
  foreach side {max min} {
    foreach end [sta::find_timing_paths {*}$to -path_delay $side -group_path_count 10000000] {
      set launch [get_property $end startpoint_clock]
      set capture [$end target_clk]
      puts $output [join [list $side [$end check_role] [format %.6f [expr {[$end slack] * 1e9}]] \
        [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]] \
        [expr {$launch eq "NULL" ? "" : [get_name $launch]}] [expr {$capture eq "NULL" ? "" : [get_name $capture]}]] \t]
    }
  }
  close $output
}

# Hand-off netlist, SPEF and SDC of one mode, timed as sign-off times them
if {$step eq "sdc"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
  read_verilog $netlist
  link_design urmia_dpd
  read_spef $::env(DPD_VIEW_SPEF)
  read_sdc $sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  write_slacks $output_file

  # The outputs' slacks again without clock reconvergence pessimism removal, for the
  # credit that sign-off gives a path whose launch and capture clocks share the tree inside
  # the block (the envelope outputs and env_clk), which a Liberty model cannot carry
  sta::set_crpr_enabled 0
  write_slacks $output_file.nocrpr [all_outputs]
  sta::set_crpr_enabled 1

  # Clocks of every register, to tell which paths cross between clocks
  set clocks_file [open $output_file.clocks w]
  foreach pin [all_registers -clock_pins] {
    puts $clocks_file "[get_full_name [$pin instance]]\t[lmap clock [get_property $pin clocks] { get_name $clock }]"
  }
  close $clocks_file
  puts "check views: $label [file tail $sdc] timed on the hand-off netlist and SPEF"
  exit 0
}

# Liberty models in a wrapper, under the functional SDC's boundary
# The late model is the library of the block and the early one its min library. Both hold
# the block's clock tree and its derates, so the global derates that are replayed with the
# boundary apply around the block and the block's instance has a derate of 1, as at the top
# level. env_clk leaves the model through its own clock-to-output arc, so it becomes a
# generated clock at the wrapper's port, with clk_half's waveform.
foreach file [list $::env(DPD_VIEW_LIBERTY) $::env(DPD_VIEW_LIBERTY_MIN)] {
  if {![file exists $file]} {
    puts "CHECK VIEWS FAIL: no $file"
    exit 1
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(DPD_VIEW_LEF)
read_liberty -max $::env(DPD_VIEW_LIBERTY)
read_liberty -min $::env(DPD_VIEW_LIBERTY_MIN)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}

set netlist_file [open $netlist]
set header {}
while {[gets $netlist_file line] >= 0 && ![regexp {^\s*wire\s} $line]} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend header [list $direction $range $name]
  }
}
close $netlist_file
set wrapper_file $output_file.wrapper.v
set wrapper [open $wrapper_file w]
puts $wrapper "module urmia_dpd_wrapper ([join [lmap port $header { lindex $port 2 }] {, }]);"
foreach port $header {
  lassign $port direction range name
  puts $wrapper "  $direction $range$name;"
}
puts $wrapper "  urmia_dpd dut ([join [lmap port $header { format {.%s(%s)} [lindex $port 2] [lindex $port 2] }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_file
link_design urmia_dpd_wrapper

# Calls of the SDC, read without a design
set reader [interp create -safe]
foreach kind {ports pins cells clocks lib_cells} {
  $reader eval [list proc get_$kind {args} "return \[list $kind \[lindex \$args end\]\]"]
}
$reader eval {proc all_inputs {} { return {ports *inputs*} }}
$reader eval {proc all_outputs {} { return {ports *outputs*} }}
$reader eval {proc all_clocks {} { return {clocks *} }}
set calls {}
proc record {args} {
  lappend ::calls $args
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_case_analysis
    unset_case_analysis set_timing_derate set_driving_cell set_load set_input_delay set_output_delay
    set_max_delay set_false_path set_multicycle_path} {
  $reader alias $command record $command
}
set sdc_file [open $sdc]
$reader eval [read $sdc_file]
close $sdc_file

# A call is replayed when every object that it names is a port or one of the wrapper's
# clocks. Exceptions and the macros' derates stay inside the block, and so do constraints
# on clk_half and clk_qtr, which the model folds into its clk_dpd arcs.
set wrapper_clocks {clk_dpd hclk env_clk}
proc inside {word} {
  expr {([llength $word] == 2 && [lindex $word 0] in {pins cells lib_cells})
    || ([llength $word] == 2 && [lindex $word 0] eq "clocks" && [lindex $word 1] ni $::wrapper_clocks)}
}
proc object {word} {
  if {[llength $word] != 2 || [lindex $word 0] ni {ports clocks}} {
    return $word
  }
  lassign $word kind pattern
  if {$kind eq "clocks"} {
    return [get_clocks $pattern]
  }
  switch $pattern {
    *inputs* { return [all_inputs] }
    *outputs* { return [all_outputs] }
  }
  return [get_ports $pattern]
}

set replayed 0
set skipped 0
foreach call $calls {
  set command [lindex $call 0]
  set words [lrange $call 1 end]
  if {$command eq "create_generated_clock" && [lindex $words end] eq {ports env_clk}} {
    create_generated_clock -name env_clk -source [get_ports clk_dpd] -edges {1 2 5} [get_ports env_clk]
    incr replayed
    continue
  }
  set clock_at [lsearch -exact $words -clock]
  set named_clock [expr {$clock_at < 0 ? "" : [lindex $words $clock_at+1]}]
  if {$command ni {create_clock set_clock_uncertainty set_case_analysis set_driving_cell set_load set_timing_derate
      set_input_delay set_output_delay}
      || ($named_clock ne "" && $named_clock ni $wrapper_clocks)
      || [llength [lmap word $words { if {![inside $word]} continue; set word }]]} {
    incr skipped
    continue
  }
  $command {*}[lmap word $words { object $word }]
  incr replayed
}
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0 -cell_delay [get_cells dut]
set_timing_derate -late 1.0 -cell_delay [get_cells dut]

# The model launches env_data and env_valid at every clk_dpd edge, but the block's
# registers behind them are on clk_half and launch only at the edges where env_clk rises.
set envelope_outputs [get_ports {env_data[*] env_valid}]
set_multicycle_path 2 -setup -start -from [get_clocks clk_dpd] -to $envelope_outputs
set_multicycle_path 1 -hold -start -from [get_clocks clk_dpd] -to $envelope_outputs

write_slacks $output_file
puts "check views: $label model timed in a wrapper, $replayed boundary constraints replayed, $skipped inside the block left out"
