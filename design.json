{
  "top": "contour_tracer",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/pixel_comparator.sv",
    "rtl/run_encoder.sv",
    "rtl/run_queue.sv",
    "rtl/line_buffer.sv",
    "rtl/overlap_matcher.sv",
    "rtl/join_unit.sv",
    "rtl/run_moments.sv",
    "rtl/accumulator.sv",
    "rtl/record_output.sv",
    "rtl/apb_registers.sv",
    "rtl/contour_tracer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_px",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_px_n",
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
    "top": "contour_tracer_tb",
    "files": [
      "tb/contour_tracer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=events +then=random",
      "+test=linebuffer",
      "+test=overflow",
      "+test=backpressure",
      "+test=frames",
      "+test=apb",
      "+test=reset_px",
      "+test=reset_apb",
      "+test=saturation",
      "+test=testmode +test_mode=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/contour_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
