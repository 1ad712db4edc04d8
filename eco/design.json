{
  "top": "urmia_dpd",
  "files": [
    "build/clip/src/rtl/dpd_map_pkg.sv",
    "build/clip/src/rtl/dpd_ahb_slave.sv",
    "build/clip/src/rtl/dpd_capture.sv",
    "build/clip/src/rtl/dpd_capture_control.sv",
    "build/clip/src/rtl/dpd_carry_save_adder.sv",
    "build/clip/src/rtl/dpd_clock_gate.sv",
    "build/clip/src/rtl/dpd_clock_reset.sv",
    "build/clip/src/rtl/dpd_combiner.sv",
    "build/clip/src/rtl/dpd_command_receiver.sv",
    "build/clip/src/rtl/dpd_command_sender.sv",
    "build/clip/src/rtl/dpd_compressor_8to2.sv",
    "build/clip/src/rtl/dpd_config_registers.sv",
    "build/clip/src/rtl/dpd_correlator.sv",
    "build/clip/src/rtl/dpd_correlator_mac.sv",
    "build/clip/src/rtl/dpd_ctrl.sv",
    "build/clip/src/rtl/dpd_datapath.sv",
    "build/clip/src/rtl/dpd_env_delay.sv",
    "build/clip/src/rtl/dpd_fraction_divider.sv",
    "build/clip/src/rtl/dpd_host.sv",
    "build/clip/src/rtl/dpd_host_sequencer.sv",
    "build/clip/src/rtl/dpd_input.sv",
    "build/clip/src/rtl/dpd_loader.sv",
    "build/clip/src/rtl/dpd_ram_256x128.sv",
    "build/clip/src/rtl/dpd_ram_256x32.sv",
    "build/clip/src/rtl/dpd_ram_256x64.sv",
    "build/clip/src/rtl/dpd_reset_sync.sv",
    "build/clip/src/rtl/dpd_sample_packer.sv",
    "build/clip/src/rtl/dpd_supply.sv",
    "build/clip/src/rtl/dpd_supply_packer.sv",
    "build/clip/src/rtl/dpd_sync_bit.sv",
    "build/clip/src/rtl/dpd_tap.sv",
    "build/clip/src/rtl/dpd_update_sender.sv",
    "build/clip/src/rtl/urmia_dpd.sv"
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
      "build/clip/src/model/dpd_model_pkg.sv",
      "build/clip/src/tb/dpd_ahb_master.sv",
      "build/clip/src/tb/urmia_dpd_tb.sv"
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
      "+test=reset_host +seed=9",
      "+test=clip_window +seed=10",
      "+test=clip_events +seed=11",
      "+test=clip_resets +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/clip/src/model/dpd_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/clip_config.mk",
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
