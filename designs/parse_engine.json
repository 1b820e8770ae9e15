{
  "top": "parse_engine",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/pe/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pkt_clk",
      "period_ns": 1.0416,
      "target_ns": 1.0416
    }
  ],
  "reset": {
    "port": "pkt_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mpp_tb",
    "instance": "dut.u_pe0",
    "files": [
      "rtl/common/sync_2ff.sv",
      "rtl/common/reset_sync.sv",
      "rtl/top/*.sv",
      "tb/ref_model.sv",
      "tb/parse_graph.sv",
      "tb/packet_factory.sv",
      "tb/scoreboard.sv",
      "tb/ahb_manager.sv",
      "tb/packet_source.sv",
      "tb/crypto_engine.sv",
      "tb/vector_sink.sv",
      "tb/mpp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=2",
      "+test=crypto_errors +seed=3",
      "+test=runts +seed=4",
      "+test=esp +seed=5",
      "+test=ipv6 +seed=6",
      "+test=table_update +seed=7",
      "+test=backpressure +seed=8",
      "+test=latency +seed=9",
      "+test=models +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/parse_engine/config.mk",
    "sdc": [
      "constraints/parse_engine/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
