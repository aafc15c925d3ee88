{
  "top": "sdm_tile",
  "files": [
    "rtl/sdm_coefficients_pkg.sv",
    "rtl/sdm_clock_gate.sv",
    "rtl/sdm_carry_save_adder.sv",
    "rtl/sdm_multiplier.sv",
    "rtl/sdm_tile_control.sv",
    "rtl/sdm_interpolator.sv",
    "rtl/sdm_cic.sv",
    "rtl/sdm_nco.sv",
    "rtl/sdm_sine_table.sv",
    "rtl/sdm_mixer.sv",
    "rtl/sdm_tile.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "saimaa_sdm_tb",
    "files": [
      "rtl/sdm_pkg.sv",
      "rtl/saimaa_sdm.sv",
      "rtl/sdm_apb_regs.sv",
      "rtl/sdm_carry_save_tree.sv",
      "rtl/sdm_column_sum.sv",
      "rtl/sdm_config_sync.sv",
      "rtl/sdm_delay_buffer.sv",
      "rtl/sdm_egress.sv",
      "rtl/sdm_feeder.sv",
      "rtl/sdm_frame_timer.sv",
      "rtl/sdm_ingress.sv",
      "rtl/sdm_modulator.sv",
      "rtl/sdm_modulator_input.sv",
      "rtl/sdm_reset_sync.sv",
      "rtl/sdm_sram_256x32.sv",
      "rtl/sdm_status_sync.sv",
      "rtl/sdm_sum_tree.sv",
      "rtl/sdm_sync.sv",
      "tb/models/fakeram7_256x32.v",
      "tb/saimaa_sdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.carrier[0].tile",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=exchange",
      "+test=apb_resets",
      "+test=carriers",
      "+test=phases",
      "+test=delays",
      "+test=errors",
      "+test=fullscale",
      "+test=apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sdm_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/sdm_tile/config.mk",
    "sdc": [
      "constraints/sdm_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
