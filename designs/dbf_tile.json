{
  "top": "dbf_tile",
  "files": [
    "rtl/common/dbf_pkg.sv",
    "rtl/common/dbf_clock_gate.sv",
    "rtl/tile/dbf_tile_booth_encoder.sv",
    "rtl/tile/dbf_tile_compressor.sv",
    "rtl/tile/dbf_tile_lane.sv",
    "rtl/tile/dbf_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dbf_tile_tb",
    "files": [
      "tb/dbf_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=swap +seed=3",
      "+test=stall +seed=4",
      "+test=stall +seed=5",
      "+test=swap_stall +seed=6",
      "+test=empty +seed=7",
      "+test=extreme +seed=8",
      "+test=reset +seed=9",
      "+test=reset +seed=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dbf_tile_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dbf_tile/setup.tcl",
    "sdc": [
      "constraints/dbf_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cascade_latency",
    "claimed": 3
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
