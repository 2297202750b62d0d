{
  "top": "lic_engine",
  "files": ["rtl/lic_sram_2048x39.sv", "rtl/lic_rf_64x64.sv", "rtl/lic_rf_128x64.sv", "rtl/lic_clock_gate.sv",
            "rtl/lic_sync.sv", "rtl/lic_reset_sync.sv", "rtl/lic_apb_regs.sv", "rtl/lic_cdc.sv", "rtl/lic_ingest.sv",
            "rtl/lic_line_buffer.sv", "rtl/lic_window.sv", "rtl/lic_gap.sv", "rtl/lic_binary.sv",
            "rtl/lic_context.sv", "rtl/lic_bias.sv", "rtl/lic_bucket.sv", "rtl/lic_cdf.sv", "rtl/lic_range_coder.sv",
            "rtl/lic_packer.sv", "rtl/lic_engine.sv"],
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
                         "+case=apb_reset +error_window",
                         "+case=errors",
                         "+case=tagwrap",
                         "+case=stall +valid_pct=70 +ready_pct=50 +seed=10",
                         "+case=holds +ready_pct=15 +ready_burst=64 +seed=5",
                         "+case=core_reset +scan_mode"]},
  "spec": "doc/specification.rst",
  "model": "model/lic_model.py",
  "macros": ["fakeram7_2048x39", "fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/lic_engine.func.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Recent Developments in Context-Based Predictive Techniques for Lossless Image Compression (Memon and Wu)"]}
}
