# Urmia-DPD, functional mode (ps, fF)

# clk_dpd
create_clock -name clk_dpd -period 1000 [get_ports clk_dpd]
set_clock_uncertainty -setup 30 [get_clocks clk_dpd]
set_clock_uncertainty -hold 8 [get_clocks clk_dpd]

# clk_half and clk_qtr
# Both are clock gates on clk_dpd. clk_half passes every second clk_dpd pulse and clk_qtr
# every fourth, so each rises with a clk_dpd rising edge and is high for half a clk_dpd period.
create_generated_clock -name clk_half -source [get_ports clk_dpd] -edges {1 2 5} \
  [get_pins u_clock_reset.u_half_gate/GCLK]
set_clock_uncertainty -setup 60 [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks clk_half]

# See clk_half.
create_generated_clock -name clk_qtr -source [get_ports clk_dpd] -edges {1 2 9} \
  [get_pins u_clock_reset.u_qtr_gate/GCLK]
set_clock_uncertainty -setup 120 [get_clocks clk_qtr]
set_clock_uncertainty -hold 8 [get_clocks clk_qtr]

# env_clk
# clk_half forwarded on its output port, the reference of the envelope outputs.
create_generated_clock -name env_clk -source [get_pins u_clock_reset.u_half_gate/GCLK] \
  -master_clock clk_half -divide_by 1 [get_ports env_clk]
set_clock_uncertainty -setup 60 [get_clocks env_clk]
set_clock_uncertainty -hold 8 [get_clocks env_clk]

# hclk
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Functional mode
# test_mode is low in every functional use, so the divider bypass and the reset bypass muxes
# are held on their functional inputs.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in every functional use too. Shift paths keep the scan flops' unconditioned
# SI checks, so the flow still repairs their hold.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128 */fakeram_256x64}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# TX input
set tx_inputs [get_ports {tx_i[*] tx_q[*] tx_valid}]
set_input_delay {*}[at_mean_arrival clk_dpd] -max 400 $tx_inputs
set_input_delay {*}[at_mean_arrival clk_dpd] -min 0 $tx_inputs
set_output_delay {*}[at_mean_arrival clk_dpd] -max 400 [get_ports tx_ready]
set_output_delay {*}[at_mean_arrival clk_dpd] -min 0 [get_ports tx_ready]

# Feedback input
set fb_inputs [get_ports {fb_i[*] fb_q[*] fb_valid}]
set_input_delay {*}[at_mean_arrival clk_dpd] -max 500 $fb_inputs
set_input_delay {*}[at_mean_arrival clk_dpd] -min 0 $fb_inputs

# DAC output
set dac_outputs [get_ports {dac_i[*] dac_q[*] dac_valid}]
set_output_delay {*}[at_mean_arrival clk_dpd] -max 450 $dac_outputs
set_output_delay {*}[at_mean_arrival clk_dpd] -min 0 $dac_outputs

# Envelope output, timed from the forwarded clock at its own pin
set env_outputs [get_ports {env_data[*] env_valid}]
set_output_delay -clock env_clk -max 900 $env_outputs
set_output_delay -clock env_clk -min 0 $env_outputs

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] \
  ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}[at_mean_arrival hclk] -max 2500 $ahb_inputs
set_input_delay {*}[at_mean_arrival hclk] -min 0 $ahb_inputs
set_output_delay {*}[at_mean_arrival hclk] -max 2500 $ahb_outputs
set_output_delay {*}[at_mean_arrival hclk] -min 0 $ahb_outputs

# Test ports, still timed in this mode at a fifth of the clk_dpd period
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk_dpd] -max 200 $test_inputs
set_input_delay {*}[at_mean_arrival clk_dpd] -min 0 $test_inputs
set_output_delay {*}[at_mean_arrival clk_dpd] -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk_dpd] -min 0 [get_ports {scan_out[*]}]

# Resets
# rst_n and hresetn are asserted asynchronously. Each is bounded to one period of the clock
# that it resets, and neither has a hold check. hresetn is released just after an hclk edge,
# as AHB-Lite releases it, and the AHB slave's own sample of the pin relies on that bound.
set_input_delay -clock clk_dpd 0 [get_ports rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
# rst_n within one clk_dpd period
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold check
set_false_path -hold -from [get_ports rst_n]
# hresetn within one hclk period
set_max_delay 5000 -ignore_clock_latency -from [get_ports hresetn]
# hresetn has no hold check
set_false_path -hold -from [get_ports hresetn]

# Forwarded clock
# env_clk carries no data, so its output delay only keeps every output constrained. The timer
# finds no data path to it.
set_output_delay -clock clk_half 0 [get_ports env_clk]

# Shadow write bus
# The loader launches the bus at a clk_qtr edge and holds it for two clk_qtr periods. Each
# tile loads it only in phase 2, three clk_dpd cycles after that edge (dpd_tap assertion
# bus_loads_in_phase_2).
set shadow_bus [get_cells {g_tap*.u_tap/bus_*}]
set_multicycle_path 3 -setup -end -from [get_clocks clk_qtr] -to $shadow_bus
# Hold stays on the launching clk_qtr edge.
set_multicycle_path 2 -hold -end -from [get_clocks clk_qtr] -to $shadow_bus

# Shadow read-back
# A tile's read register loads only in phase 0, three clk_dpd cycles before the clk_qtr edge
# at which the loader samples it (dpd_tap assertion read_back_loads_in_phase_0).
set shadow_read [get_cells {g_tap*.u_tap/shadow_read_data*}]
set_multicycle_path 3 -setup -start -from $shadow_read -to [get_clocks clk_qtr]
# Hold stays on the clk_qtr edge itself.
set_multicycle_path 2 -hold -start -from $shadow_read -to [get_clocks clk_qtr]

# Capture words
# A packer's holding register loads only in phase 3, at a clk_qtr edge, and its macro writes
# it at the next clk_qtr edge, four clk_dpd cycles later (dpd_sample_packer and
# dpd_supply_packer assertions hold_loads_in_phase_3).
set capture_hold [get_cells {u_capture.u_*_packer.hold*}]
set_multicycle_path 4 -setup -start -from $capture_hold -to [get_clocks clk_qtr]
# Hold stays on the shared edge, where the macro writes the previous word.
set_multicycle_path 3 -hold -start -from $capture_hold -to [get_clocks clk_qtr]

# hclk crossings
# Only request and acknowledge levels cross, each into a two-flop synchronizer, with command,
# reply and update fields held stable while the level is up. Each path is bounded to one
# period of the receiving clock, and none has a hold check.
set to_qtr_levels [get_cells {u_host.u_sender.cmd_request* u_host.u_sequencer.update_acknowledge*}]
set to_qtr_sync [get_cells {u_ctrl.u_request_sync.stage* u_ctrl.u_acknowledge_sync.stage*}]
set to_qtr_fields [get_cells {u_host.u_sender.cmd_write* u_host.u_sender.cmd_address* \
  u_host.u_sender.cmd_data* u_host.u_sender.cmd_gen*}]
set to_hclk_levels [get_cells {u_ctrl.u_receiver.cmd_acknowledge* u_ctrl.u_receiver.cfg_ready* \
  u_ctrl.u_update_sender.update_request* u_clock_reset.alive*}]
set to_hclk_sync [get_cells {u_host.u_acknowledge_sync.stage* u_host.u_cfg_ready_sync.stage* \
  u_host.u_update_request_sync.stage* u_host.u_alive_sync.stage*}]
set to_hclk_fields [get_cells {u_ctrl.u_receiver.reply_data* u_ctrl.u_receiver.reply_error* \
  u_ctrl.u_update_sender.update_delay* u_ctrl.u_update_sender.update_gen*}]
# Levels into the clk_qtr synchronizers
set_max_delay 4000 -ignore_clock_latency -from $to_qtr_levels -to $to_qtr_sync
# No hold check on them
set_false_path -hold -from $to_qtr_levels -to $to_qtr_sync
# Held command fields into clk_qtr
set_max_delay 4000 -ignore_clock_latency -from $to_qtr_fields -to [get_clocks clk_qtr]
# No hold check on them
set_false_path -hold -from $to_qtr_fields -to [get_clocks clk_qtr]
# Levels into the hclk synchronizers
set_max_delay 5000 -ignore_clock_latency -from $to_hclk_levels -to $to_hclk_sync
# No hold check on them
set_false_path -hold -from $to_hclk_levels -to $to_hclk_sync
# Held reply and update fields into hclk
set_max_delay 5000 -ignore_clock_latency -from $to_hclk_fields -to [get_clocks hclk]
# No hold check on them
set_false_path -hold -from $to_hclk_fields -to [get_clocks hclk]
