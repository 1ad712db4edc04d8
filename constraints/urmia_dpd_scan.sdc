# Urmia-DPD, scan mode (ps, fF)

# clk_dpd
create_clock -name clk_dpd -period 10000 [get_ports clk_dpd]
set_clock_uncertainty -setup 300 [get_clocks clk_dpd]
set_clock_uncertainty -hold 8 [get_clocks clk_dpd]

# Test mode
# test_mode holds both divider gates open and takes the resets straight from their pins.
set_case_analysis 1 [get_ports test_mode]

# clk_half and clk_qtr
# With the divider gates held open both equal clk_dpd. OpenSTA passes no rising edge
# through a gate whose test enable is held, so each clock starts at its gate's output.
create_generated_clock -name clk_half -source [get_ports clk_dpd] -divide_by 1 \
  [get_pins u_clock_reset.u_half_gate/GCLK]
set_clock_uncertainty -setup 300 [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks clk_half]

# See clk_half.
create_generated_clock -name clk_qtr -source [get_ports clk_dpd] -divide_by 1 \
  [get_pins u_clock_reset.u_qtr_gate/GCLK]
set_clock_uncertainty -setup 300 [get_clocks clk_qtr]
set_clock_uncertainty -hold 8 [get_clocks clk_qtr]

# env_clk
# clk_half forwarded on its output port, the reference of the envelope outputs.
create_generated_clock -name env_clk -source [get_pins u_clock_reset.u_half_gate/GCLK] \
  -master_clock clk_half -divide_by 1 [get_ports env_clk]
set_clock_uncertainty -setup 300 [get_clocks env_clk]
set_clock_uncertainty -hold 8 [get_clocks env_clk]

# hclk
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 300 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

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

# Every port at 2.0 ns each way. scan_en stays free, so that the registers behind the
# functional clock gates keep their clocks.
set dpd_inputs [get_ports {rst_n tx_i[*] tx_q[*] tx_valid fb_i[*] fb_q[*] fb_valid scan_en scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk_dpd] -max 2000 $dpd_inputs
set_input_delay {*}[at_mean_arrival clk_dpd] -min 0 $dpd_inputs
set dpd_outputs [get_ports {tx_ready dac_i[*] dac_q[*] dac_valid scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk_dpd] -max 2000 $dpd_outputs
set_output_delay {*}[at_mean_arrival clk_dpd] -min 0 $dpd_outputs

set env_outputs [get_ports {env_data[*] env_valid}]
set_output_delay -clock env_clk -max 2000 $env_outputs
set_output_delay -clock env_clk -min 0 $env_outputs

# Forwarded clock
# env_clk carries no data, so its output delay only keeps every output constrained. The timer
# finds no data path to it.
set_output_delay -clock clk_half 0 [get_ports env_clk]

set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] \
  ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}[at_mean_arrival hclk] -max 2000 $ahb_inputs
set_input_delay {*}[at_mean_arrival hclk] -min 0 $ahb_inputs
set_output_delay {*}[at_mean_arrival hclk] -max 2000 $ahb_outputs
set_output_delay {*}[at_mean_arrival hclk] -min 0 $ahb_outputs

# Reset synchronizers
# The synchronizers take the reset ports asynchronously in this mode too, and their two
# stages absorb a release near the clock edge, so their clears have no removal check, as in
# functional mode. The ports' paths through the test_mode bypass keep their hold checks.
set reset_sync [get_cells {u_clock_reset.u_rst_sync.* u_clock_reset.u_hrst_sync.*}]
set_false_path -hold -from [get_ports {rst_n hresetn}] -to $reset_sync

# hclk crossings
# hclk and clk_dpd come from separate ports in scan mode too, and capture crosses between them
# only through the synchronized request and acknowledge levels, as in functional mode. Each
# path is bounded to one 10 ns period of the receiving clock, and none has a hold check.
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
set_max_delay 10000 -ignore_clock_latency -from $to_qtr_levels -to $to_qtr_sync
# No hold check on them
set_false_path -hold -from $to_qtr_levels -to $to_qtr_sync
# Held command fields into clk_qtr
set_max_delay 10000 -ignore_clock_latency -from $to_qtr_fields -to [get_clocks clk_qtr]
# No hold check on them
set_false_path -hold -from $to_qtr_fields -to [get_clocks clk_qtr]
# Levels into the hclk synchronizers
set_max_delay 10000 -ignore_clock_latency -from $to_hclk_levels -to $to_hclk_sync
# No hold check on them
set_false_path -hold -from $to_hclk_levels -to $to_hclk_sync
# Held reply and update fields into hclk
set_max_delay 10000 -ignore_clock_latency -from $to_hclk_fields -to [get_clocks hclk]
# No hold check on them
set_false_path -hold -from $to_hclk_fields -to [get_clocks hclk]
