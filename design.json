{
  "top": "shp",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk",  "period_ns": 10, "target_ns": 10},
    {"port": "pclk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "shp_tb",
    "files": ["tb/shp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=basic",
      "+test=latency",
      "+test=workload",
      "+test=merge",
      "+test=malformed",
      "+test=flush",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=frame",
      "+test=threshold",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/shp_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
