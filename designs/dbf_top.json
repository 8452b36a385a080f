{
  "top": "dbf_top",
  "files": [
    "rtl/common/dbf_pkg.sv",
    "rtl/top/dbf_beam_pkg.sv",
    "rtl/common/dbf_clock_gate.sv",
    "rtl/common/dbf_sram_256x128.sv",
    "rtl/common/dbf_sram_256x32.sv",
    "rtl/common/dbf_sram_256x64.sv",
    "rtl/common/dbf_sync.sv",
    "rtl/tile/dbf_tile.sv",
    "rtl/tile/dbf_tile_booth_encoder.sv",
    "rtl/tile/dbf_tile_compressor.sv",
    "rtl/tile/dbf_tile_lane.sv",
    "rtl/top/dbf_ahb_crossing.sv",
    "rtl/top/dbf_ahb_slave.sv",
    "rtl/top/dbf_beam_cache.sv",
    "rtl/top/dbf_beam_path.sv",
    "rtl/top/dbf_cplane_parser.sv",
    "rtl/top/dbf_decompressor.sv",
    "rtl/top/dbf_iq_sequencer.sv",
    "rtl/top/dbf_output_stage.sv",
    "rtl/top/dbf_registers.sv",
    "rtl/top/dbf_section_table.sv",
    "rtl/top/dbf_staging_buffer.sv",
    "rtl/top/dbf_top.sv",
    "rtl/top/dbf_uplane_feeder.sv",
    "rtl/top/dbf_weight_feeder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dbf_top_tb",
    "files": [
      "tb/dbf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_cross",
      "+test=backpressure +seed=3",
      "+test=errors",
      "+test=order_beams",
      "+test=order_queues",
      "+test=extremes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dbf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "dbf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dbf_top/setup.tcl",
    "sdc": [
      "constraints/dbf_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
