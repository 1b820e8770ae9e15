{
  "top": "mpp_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/pe/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "pkt_clk", "period_ns": 1.0416, "target_ns": 1.0416},
    {"port": "ahb_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "pkt_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ahb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mpp_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ref_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256", "fakeregfile_128x64", "parse_engine"],
  "platform": "asap7",
  "flow": {"config": "flow/mpp_top/config.mk", "sdc": ["constraints/mpp_top/func.sdc"]},
  "goal": {"figure": "bench_mpps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
