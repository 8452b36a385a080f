{
  "top": "blk",
  "files": ["rtl/blk.sv"],
  "inc": [],
  "bench": {"top": "blk_tb", "files": ["tb/blk_tb.sv"], "inc": [], "data": ["cases"], "plusargs": ["+test=a"]},
  "model": null,
  "flow": {"config": "flow/blk/setup.tcl", "sdc": ["constraints/blk/func.sdc"]}
}
