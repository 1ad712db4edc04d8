# Sign-off configuration of the flat block
include = "signoff/urmia_dpd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/urmia_dpd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/urmia_dpd/eco/6_final.odb"
gds = "build/flow/results/asap7/urmia_dpd/eco/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/urmia_dpd_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/urmia_dpd_scan.sdc"]

# macros and their simulation models
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# control bench
[[extra_bench]]
top = "urmia_dpd_ctrl_tb"
files = ["tb/dpd_ahb_master.sv", "tb/urmia_dpd_ctrl_tb.sv"]
plusargs = ["+test=registers", "+test=errors", "+test=reset_dpd", "+test=reset_host", "+test=reset_both", "+test=reset_sweep", "+test=update_race", "+test=powerup"]
timescale = "1ns/1ps"

# repair bench (hclk reset window, CORR_SUM during a pass, ENV_DELAY generation, rst_n during a readback, scan mode)
# test=scan on netlists, which carry no RTL assertions: the resets after the scan bursts leave every control output defined and idle, and service returns
[[extra_bench]]
top = "urmia_dpd_repair_tb"
files = ["tb/dpd_ahb_master.sv", "tb/urmia_dpd_repair_tb.sv"]
plusargs = ["+test=first_cycle +seed=21", "+test=reset_low +seed=22", "+test=corr_sum_busy +seed=23", "+test=generation +writes=16 +seed=24", "+test=generation +writes=32 +seed=25", "+test=generation +writes=1,2,15,17 +seed=26", "+test=scan +seed=27", "+test=rst_readback +seed=28", "+test=rst_readback +fall=40,50%,95% +seed=29"]
timescale = "1ns/1ps"

# scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"

# forwarded envelope clock, clk_half at the env_clk pin, with clk_half's margins
[[timing.clock]]
name = ["env_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["env_clk"]
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between branches of the clock tree"

[[allow]]
what = "unread_input"
names = ["ahb_hburst*", "ahb_hprot*", "ahb_htrans[0]", "fb_valid"]
reason = "the slave treats every beat as a single access, ignores protection and tells a transfer from IDLE or BUSY by htrans[1] alone; feedback is captured every cycle, so its valid is registered and unused"

# clock-domain crossings
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_clock_reset.hresetn_level"]
modes = ["func"]
reason = "the AHB slave's sample of the hresetn pin: AHB-Lite releases hresetn after an hclk edge, which the input delay and the one-period maximum delay of the SDC time into this flop; only the assertion is asynchronous, and either value that a sample taken then settles to ends the transfer in progress"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous resets, each into its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["scan"]
reason = "in scan mode both resets bypass their synchronizers and drive the domain resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.alive", "u_ctrl.u_receiver.cfg_ready", "u_ctrl.u_receiver.cmd_acknowledge", "u_ctrl.u_update_sender.update_request", "u_host.u_sender.cmd_request", "u_host.u_sequencer.update_acknowledge"]
gated_by = ["u_clock_reset.rst_sync_reg"]
reason = "four-phase request and acknowledge levels and the state levels between hclk and clk_qtr, each into a two-flop synchronizer that the domain reset clears"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_sender.cmd_write", "u_host.u_sender.cmd_address", "u_host.u_sender.cmd_data", "u_host.u_sender.cmd_gen"]
reason = "command fields held stable from before the request rises until the acknowledge falls, taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_receiver.reply_data", "u_ctrl.u_receiver.reply_error", "u_ctrl.u_update_sender.update_delay", "u_ctrl.u_update_sender.update_gen"]
reason = "reply and update fields held stable while the acknowledge or the update request is up, taken when the synchronized level rises"
