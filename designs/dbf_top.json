{
  "top": "dbf_top",
  "files": ["rtl/common/dbf_pkg.sv", "rtl/common/dbf_clock_gate.sv", "rtl/common/dbf_sync.sv",
            "rtl/common/dbf_sram_256x128.sv", "rtl/common/dbf_sram_256x64.sv", "rtl/common/dbf_sram_256x32.sv",
            "rtl/tile/dbf_tile.sv", "rtl/top/dbf_top.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8138, "target_ns": 0.8138},
             {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {"top": "dbf_top_tb", "files": ["tb/dbf_top_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/plan.rst",
  "model": "model/dbf_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "dbf_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/dbf_top/setup.tcl", "sdc": ["constraints/dbf_top/func.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
