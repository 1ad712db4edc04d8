# Sign-off configuration of the flat block
include = "signoff/urmia_dpd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/urmia_dpd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/urmia_dpd/base/6_final.odb"
gds = "build/flow/results/asap7/urmia_dpd/base/6_final.gds"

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
