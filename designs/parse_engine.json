{
  "top": "parse_engine",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/pe/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "pkt_clk", "period_ns": 1.0416, "target_ns": 1.0416}
  ],
  "reset": {"port": "pkt_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mpp_tb",
    "instance": "dut.u_pe0",
    "files": [
      "rtl/common/sync_2ff.sv",
      "rtl/common/reset_sync.sv",
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ref_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/parse_engine/config.mk", "sdc": ["constraints/parse_engine/func.sdc"]},
  "goal": {"figure": "bench_mpps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
