{
  "top": "cdef_search",
  "files": [
    "rtl/cdef_pkg.sv",
    "rtl/axil_regfile.sv",
    "rtl/candidate_sched.sv",
    "rtl/cdef_search.sv",
    "rtl/clock_gate.sv",
    "rtl/direction_search.sv",
    "rtl/error_accum.sv",
    "rtl/filter_lane.sv",
    "rtl/pixel_writer.sv",
    "rtl/result_stream.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/window_reader.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cdef_search_tb",
    "files": [
      "model/cdef_model_pkg.sv",
      "tb/cdef_search_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=frame_edges",
      "+test=qbands",
      "+test=clamp_centre",
      "+test=registers",
      "+test=commit",
      "+test=stream_errors",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdef_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
