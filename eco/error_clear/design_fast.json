{
  "top": "cdef_search",
  "files": [
    "build/fast/error_clear/src/rtl/cdef_pkg.sv",
    "build/fast/error_clear/src/rtl/axil_regfile.sv",
    "build/fast/error_clear/src/rtl/candidate_sched.sv",
    "build/fast/error_clear/src/rtl/cdef_search.sv",
    "build/fast/error_clear/src/rtl/clock_gate.sv",
    "build/fast/error_clear/src/rtl/direction_search.sv",
    "build/fast/error_clear/src/rtl/error_accum.sv",
    "build/fast/error_clear/src/rtl/filter_lane.sv",
    "build/fast/error_clear/src/rtl/pixel_writer.sv",
    "build/fast/error_clear/src/rtl/result_stream.sv",
    "build/fast/error_clear/src/rtl/sram_256x128.sv",
    "build/fast/error_clear/src/rtl/sram_256x64.sv",
    "build/fast/error_clear/src/rtl/window_reader.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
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
      "build/fast/error_clear/src/model/cdef_model_pkg.sv",
      "build/fast/error_clear/src/tb/cdef_search_tb.sv"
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
  "model": "build/fast/error_clear/src/model/cdef_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "fast/config.mk",
    "sdc": [
      "constraints/fast/func.sdc"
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
