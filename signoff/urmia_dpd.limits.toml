# Urmia-DPD sign-off limits, from the requirements

kind = "block"
kit = "asap7"

# planned size 50,000 cells; the bar is twice that, since synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3

# M1 to M7 carry signals, M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the IR analysis
[power.macro_mw]
fakeram7_256x32 = 2.5
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0

# functional clocks: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = ["clk_dpd"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["clk_qtr"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift at 100 MHz, dividers bypassed
[[timing.clock]]
name = ["clk_dpd", "hclk", "clk_half", "clk_qtr"]
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# functional port budgets
[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["fb_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["env_data*", "env_valid"]
modes = ["func"]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# test ports where functional mode still times them, at 20% of the period
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

# scan shift: every timed port at 20% of the 10 ns period
[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput: one sample per clk_dpd cycle, sustained at 983.04 MS/s or more
[[goal]]
figure = "bench_throughput_msps"
min = 983.04

# latency from input sample to predistorted output
[[goal]]
figure = "bench_latency_cycles"
max = 44

# outline fixed at RTL freeze: die 204.498 x 204.660 um, from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 41853
