{
  "top": "cbuf",
  "files": [
    "build/cbuf_eco1/src/rtl/cbuf_pkg.sv",
    "build/cbuf_eco1/src/rtl/cbuf_clock_gate.sv",
    "build/cbuf_eco1/src/rtl/cbuf_sram_256x64.sv",
    "build/cbuf_eco1/src/rtl/cbuf_sram_256x32.sv",
    "build/cbuf_eco1/src/rtl/cbuf_sram_64x21.sv",
    "build/cbuf_eco1/src/rtl/cbuf_sync.sv",
    "build/cbuf_eco1/src/rtl/cbuf_reset_sync.sv",
    "build/cbuf_eco1/src/rtl/cbuf_async_fifo.sv",
    "build/cbuf_eco1/src/rtl/cbuf_index_buf.sv",
    "build/cbuf_eco1/src/rtl/cbuf_decode_lane.sv",
    "build/cbuf_eco1/src/rtl/cbuf_act_buf.sv",
    "build/cbuf_eco1/src/rtl/cbuf_decompress.sv",
    "build/cbuf_eco1/src/rtl/cbuf_compress.sv",
    "build/cbuf_eco1/src/rtl/cbuf_skip.sv",
    "build/cbuf_eco1/src/rtl/cbuf_issue.sv",
    "build/cbuf_eco1/src/rtl/cbuf_stream.sv",
    "build/cbuf_eco1/src/rtl/cbuf_cmd.sv",
    "build/cbuf_eco1/src/rtl/cbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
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
      "build/cbuf_eco1/src/tb/models/ICGx2_ASAP7_75t_L.sv",
      "build/cbuf_eco1/src/tb/cbuf_tb_player.sv",
      "build/cbuf_eco1/src/tb/cbuf_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/cbuf_eco1/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload +case_dir=build/cbuf_eco1/src/tests/cases",
      "+test=random1 +case_dir=build/cbuf_eco1/src/tests/cases",
      "+test=random2 +case_dir=build/cbuf_eco1/src/tests/cases",
      "+test=random3 +case_dir=build/cbuf_eco1/src/tests/cases",
      "+test=layers +case_dir=build/cbuf_eco1/src/tests/cases",
      "+test=overflow +case_dir=build/cbuf_eco1/src/tests/cases",
      "+test=credits +case_dir=build/cbuf_eco1/src/tests/cases",
      "+test=review +case_dir=build/cbuf_eco1/src/tests/cases",
      "+test=commands +case_dir=build/cbuf_eco1/src/tests/cases",
      "+test=reset_core +case_dir=build/cbuf_eco1/src/tests/cases",
      "+test=reset_noc +case_dir=build/cbuf_eco1/src/tests/cases",
      "+test=reset_drain +case_dir=build/cbuf_eco1/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/cbuf_eco1/src/model/cbuf_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cbuf_func.sdc"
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
