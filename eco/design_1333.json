{
  "top": "cbuf",
  "files": [
    "build/eco2/src/rtl/cbuf_pkg.sv",
    "build/eco2/src/rtl/grade/cbuf_grade_1333.sv",
    "build/eco2/src/rtl/cbuf_clock_gate.sv",
    "build/eco2/src/rtl/cbuf_sram_256x64.sv",
    "build/eco2/src/rtl/cbuf_sram_256x32.sv",
    "build/eco2/src/rtl/cbuf_sram_64x21.sv",
    "build/eco2/src/rtl/cbuf_sync.sv",
    "build/eco2/src/rtl/cbuf_reset_sync.sv",
    "build/eco2/src/rtl/cbuf_async_fifo.sv",
    "build/eco2/src/rtl/cbuf_index_buf.sv",
    "build/eco2/src/rtl/cbuf_decode_lane.sv",
    "build/eco2/src/rtl/cbuf_act_buf.sv",
    "build/eco2/src/rtl/cbuf_decompress.sv",
    "build/eco2/src/rtl/cbuf_compress.sv",
    "build/eco2/src/rtl/cbuf_skip.sv",
    "build/eco2/src/rtl/cbuf_issue.sv",
    "build/eco2/src/rtl/cbuf_stream.sv",
    "build/eco2/src/rtl/cbuf_cmd.sv",
    "build/eco2/src/rtl/cbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.75,
      "target_ns": 0.75
    },
    {
      "port": "noc_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "noc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cbuf_tb",
    "files": [
      "tb/models/ICGx2_ASAP7_75t_L.sv",
      "tb/cbuf_tb_player.sv",
      "tb/cbuf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=random1",
      "+test=random2",
      "+test=random3",
      "+test=layers",
      "+test=overflow",
      "+test=credits",
      "+test=review",
      "+test=commands",
      "+test=reset_core",
      "+test=reset_noc",
      "+test=reset_drain"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cbuf_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "build/eco2/src/constraints/cbuf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_op_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Case Study of On-chip Memory Subsystem Design for Low-Power CNN Accelerators",
      "EIE: Efficient Inference Engine on Compressed Deep Neural Network"
    ]
  }
}
