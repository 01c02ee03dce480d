{
  "top": "kerria_prc",
  "files": [
    "rtl/kerria_pkg.sv",
    "rtl/kerria_axi_slave.sv",
    "rtl/kerria_booth_encoder.sv",
    "rtl/kerria_clock_gate.sv",
    "rtl/kerria_complex_multiplier.sv",
    "rtl/kerria_compressor_4to2.sv",
    "rtl/kerria_egress.sv",
    "rtl/kerria_ingress.sv",
    "rtl/kerria_inversion.sv",
    "rtl/kerria_lane.sv",
    "rtl/kerria_normalizer.sv",
    "rtl/kerria_power.sv",
    "rtl/kerria_power_divider.sv",
    "rtl/kerria_power_multiplier.sv",
    "rtl/kerria_power_scale.sv",
    "rtl/kerria_prc.sv",
    "rtl/kerria_quantizer.sv",
    "rtl/kerria_regfile.sv",
    "rtl/kerria_reset_sync.sv",
    "rtl/kerria_rsqrt.sv",
    "rtl/kerria_sequencer.sv",
    "rtl/kerria_sram_128x64.sv",
    "rtl/kerria_sram_256x128.sv",
    "rtl/kerria_sram_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "axi_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kerria_prc_tb",
    "files": [
      "tb/kerria_tb_pkg.sv",
      "tb/kerria_prc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=workload",
      "+test=duals",
      "+test=cap",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=both_resets",
      "+test=backpressure",
      "+test=axi",
      "+test=ingress_error",
      "+test=limits_latch"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kerria_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/kerria_prc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subband_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
