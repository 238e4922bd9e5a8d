{
  "top": "kodiak_eca",
  "files": [
    "build/lanes6_hold/src/rtl/accumulation_lane.sv",
    "build/lanes6_hold/src/rtl/apb_registers.sv",
    "build/lanes6_hold/src/rtl/apply_lane.sv",
    "build/lanes6_hold/src/rtl/basis_generator.sv",
    "build/lanes6_hold/src/rtl/batch_control.sv",
    "build/lanes6_hold/src/rtl/broadcast_copy.sv",
    "build/lanes6_hold/src/rtl/clock_gate.sv",
    "build/lanes6_hold/src/rtl/config_crossing.sv",
    "build/lanes6_hold/src/rtl/fp32_add.sv",
    "build/lanes6_hold/src/rtl/fp32_multiply.sv",
    "build/lanes6_hold/src/rtl/fp32_reciprocal.sv",
    "build/lanes6_hold/src/rtl/fp32_sqrt.sv",
    "build/lanes6_hold/src/rtl/int48_to_fp32.sv",
    "build/lanes6_hold/src/rtl/kodiak_eca.sv",
    "build/lanes6_hold/src/rtl/lane_schedule.sv",
    "build/lanes6_hold/src/rtl/matrix_bank.sv",
    "build/lanes6_hold/src/rtl/multiplier.sv",
    "build/lanes6_hold/src/rtl/phasor_rom.sv",
    "build/lanes6_hold/src/rtl/read_out.sv",
    "build/lanes6_hold/src/rtl/reset_synchronizer.sv",
    "build/lanes6_hold/src/rtl/rotator.sv",
    "build/lanes6_hold/src/rtl/row_file.sv",
    "build/lanes6_hold/src/rtl/sample_buffer.sv",
    "build/lanes6_hold/src/rtl/solve_loader.sv",
    "build/lanes6_hold/src/rtl/solve_pivot.sv",
    "build/lanes6_hold/src/rtl/solve_timer.sv",
    "build/lanes6_hold/src/rtl/solve_unit.sv",
    "build/lanes6_hold/src/rtl/sram_256x128.sv",
    "build/lanes6_hold/src/rtl/sram_256x64.sv",
    "build/lanes6_hold/src/rtl/sram_64x64_2p.sv",
    "build/lanes6_hold/src/rtl/status_crossing.sv",
    "build/lanes6_hold/src/rtl/stream_input.sv",
    "build/lanes6_hold/src/rtl/stream_output.sv",
    "build/lanes6_hold/src/rtl/synchronizer.sv",
    "build/lanes6_hold/src/rtl/weight_convert.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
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
    "top": "kodiak_eca_tb",
    "files": [
      "build/lanes6_hold/src/tb/kodiak_eca_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lanes6_hold/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=line_rate +seed=2",
      "+test=full_scale +seed=3",
      "+test=configuration +seed=4",
      "+test=core_reset +seed=5",
      "+test=apb_reset +seed=6",
      "+test=config_resets +seed=7",
      "+test=status_resets +seed=8",
      "+test=backpressure +seed=9",
      "+test=status_flags +seed=10",
      "+test=weight_hold +seed=11 +cases=build/lanes6_hold/src/tests/cases/"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/lanes6_hold/src/model/kodiak.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "KODIAK_ECA_LANES6"
  ]
}
