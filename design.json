{
  "top": "ladysmith_lin",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_capture.sv",
    "rtl/sram_kernel.sv",
    "rtl/multiplier.sv",
    "rtl/operand_round.sv",
    "rtl/normalizer.sv",
    "rtl/float_aligner.sv",
    "rtl/quarter_wave_table.sv",
    "rtl/stream_io.sv",
    "rtl/corrector_lane.sv",
    "rtl/corrector.sv",
    "rtl/capture.sv",
    "rtl/quadrature_accumulator.sv",
    "rtl/solver.sv",
    "rtl/calibration_sequencer.sv",
    "rtl/calibration_engine.sv",
    "rtl/kernel_bank.sv",
    "rtl/command_responder.sv",
    "rtl/calibration_responder.sv",
    "rtl/apb_control.sv",
    "rtl/ladysmith_lin.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "ladysmith_lin_tb",
    "files": [
      "tb/ladysmith_lin_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=errors",
      "+test=collisions",
      "+test=saturation",
      "+test=capture_read",
      "+test=kernel_write_reset",
      "+test=accuracy",
      "+test=registers",
      "+test=long_burst"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/linearizer.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ladysmith_lin_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cal_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
