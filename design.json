{
  "top": "lic_engine",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "apb_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "lic_engine_tb", "files": ["tb/lic_engine_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+case=workload +workload",
                         "+case=wide",
                         "+case=stripes +ready_pct=60 +seed=3",
                         "+case=binary",
                         "+case=noise",
                         "+case=core_reset",
                         "+case=apb_reset",
                         "+case=errors",
                         "+case=tagwrap",
                         "+case=stall +valid_pct=70 +ready_pct=50 +seed=10"]},
  "spec": "doc/specification.rst",
  "model": "model/lic_model.py",
  "macros": ["fakeram7_2048x39", "fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/lic_engine.func.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Recent Developments in Context-Based Predictive Techniques for Lossless Image Compression (Memon and Wu)"]}
}
