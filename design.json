{
  "top": "stockerau_avg",
  "files": [
    "rtl/avg_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/reset_control.sv",
    "rtl/avg_input.sv",
    "rtl/pipelined_square.sv",
    "rtl/noise_mask.sv",
    "rtl/replay_previous_reader.sv",
    "rtl/replay_playback_reader.sv",
    "rtl/replay_buffer.sv",
    "rtl/conjugate_product.sv",
    "rtl/phase_estimator.sv",
    "rtl/cordic_vectoring.sv",
    "rtl/cordic_rotation.sv",
    "rtl/phase_turnaround.sv",
    "rtl/rotator.sv",
    "rtl/averager.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/stepping_tie.sv",
    "rtl/register_file.sv",
    "rtl/axi_regs.sv",
    "rtl/stockerau_avg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_stockerau_avg",
    "files": [
      "model/avg_model_pkg.sv",
      "tb/tb_stockerau_avg.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=repeats +seed=2",
      "+test=limits +seed=3",
      "+test=fullscale +seed=4",
      "+test=framing +seed=5",
      "+test=axi +seed=6",
      "+test=core_reset +seed=7",
      "+test=axi_reset +seed=8",
      "+test=resets +seed=9",
      "+test=spacing +seed=10",
      "+test=random +seed=11",
      "+test=gaps_resets +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/avg_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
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
