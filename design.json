{
  "top": "scsi_engine",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.3, "target_ns": 7.3},
    {"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "scsi_engine_tb",
    "files": [],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": []
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/scsi_engine.sdc"]},
  "goal": {"figure": "bench_stream_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
