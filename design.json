{
  "top": "urmia_dpd",
  "files": [
    "rtl/dpd_map_pkg.sv",
    "rtl/dpd_ahb_slave.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_capture_control.sv",
    "rtl/dpd_carry_save_adder.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_clock_reset.sv",
    "rtl/dpd_combiner.sv",
    "rtl/dpd_command_receiver.sv",
    "rtl/dpd_command_sender.sv",
    "rtl/dpd_compressor_8to2.sv",
    "rtl/dpd_config_registers.sv",
    "rtl/dpd_correlator.sv",
    "rtl/dpd_correlator_mac.sv",
    "rtl/dpd_ctrl.sv",
    "rtl/dpd_datapath.sv",
    "rtl/dpd_env_delay.sv",
    "rtl/dpd_fraction_divider.sv",
    "rtl/dpd_host.sv",
    "rtl/dpd_host_sequencer.sv",
    "rtl/dpd_input.sv",
    "rtl/dpd_loader.sv",
    "rtl/dpd_ram_256x128.sv",
    "rtl/dpd_ram_256x32.sv",
    "rtl/dpd_ram_256x64.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_sample_packer.sv",
    "rtl/dpd_supply.sv",
    "rtl/dpd_supply_packer.sv",
    "rtl/dpd_sync_bit.sv",
    "rtl/dpd_tap.sv",
    "rtl/dpd_update_sender.sv",
    "rtl/urmia_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dpd",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "urmia_dpd_tb",
    "files": [
      "model/dpd_model_pkg.sv",
      "tb/dpd_ahb_master.sv",
      "tb/urmia_dpd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=tables +seed=2",
      "+test=limits +seed=3",
      "+test=gaps +seed=4",
      "+test=capture +seed=5",
      "+test=correlator +seed=6",
      "+test=correlator_limits +seed=7",
      "+test=reset_dpd +seed=8",
      "+test=reset_host +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpd_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/urmia_dpd_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
