{
  "top": "columnar_agc",
  "files": ["rtl/agc_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8138, "target_ns": 0.8138},
    {"port": "smp_clk0", "period_ns": 8.138, "target_ns": 8.138},
    {"port": "smp_clk1", "period_ns": 8.138, "target_ns": 8.138},
    {"port": "smp_clk2", "period_ns": 8.138, "target_ns": 8.138},
    {"port": "smp_clk3", "period_ns": 8.138, "target_ns": 8.138},
    {"port": "smp_clk4", "period_ns": 8.138, "target_ns": 8.138},
    {"port": "smp_clk5", "period_ns": 8.138, "target_ns": 8.138},
    {"port": "smp_clk6", "period_ns": 8.138, "target_ns": 8.138},
    {"port": "smp_clk7", "period_ns": 8.138, "target_ns": 8.138},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "columnar_agc_tb",
    "files": ["tb/columnar_agc_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/agc_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x256", "agc_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/columnar_agc.func.sdc"]},
  "goal": {"figure": "bench_update_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
