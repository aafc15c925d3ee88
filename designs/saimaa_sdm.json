{
  "top": "saimaa_sdm",
  "files": [
    "rtl/sdm_pkg.sv",
    "rtl/sdm_coefficients_pkg.sv",
    "rtl/saimaa_sdm.sv",
    "rtl/sdm_apb_regs.sv",
    "rtl/sdm_carry_save_adder.sv",
    "rtl/sdm_carry_save_tree.sv",
    "rtl/sdm_cic.sv",
    "rtl/sdm_clock_gate.sv",
    "rtl/sdm_column_sum.sv",
    "rtl/sdm_config_sync.sv",
    "rtl/sdm_delay_buffer.sv",
    "rtl/sdm_egress.sv",
    "rtl/sdm_feeder.sv",
    "rtl/sdm_frame_timer.sv",
    "rtl/sdm_ingress.sv",
    "rtl/sdm_interpolator.sv",
    "rtl/sdm_mixer.sv",
    "rtl/sdm_modulator.sv",
    "rtl/sdm_modulator_input.sv",
    "rtl/sdm_multiplier.sv",
    "rtl/sdm_nco.sv",
    "rtl/sdm_reset_sync.sv",
    "rtl/sdm_sine_table.sv",
    "rtl/sdm_sram_256x32.sv",
    "rtl/sdm_status_sync.sv",
    "rtl/sdm_sum_tree.sv",
    "rtl/sdm_sync.sv",
    "rtl/sdm_tile.sv",
    "rtl/sdm_tile_control.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "saimaa_sdm_tb",
    "files": [
      "tb/saimaa_sdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=exchange",
      "+test=apb_resets",
      "+test=status_resets",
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
  "macros": [
    "sdm_tile",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/saimaa_sdm/config.mk",
    "sdc": [
      "constraints/saimaa_sdm.func.sdc"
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
