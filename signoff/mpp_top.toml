include = ["signoff/mpp_top.limits.toml", "signoff/mpp_top.sources.toml"]
design = "designs/mpp_top.json"
patience = 4

[files]
synth = "build/mpp_top/synth.v"
odb = "build/mpp_top/final.odb"
gds = "build/mpp_top/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "parse_engine"
lef = "build/parse_engine/parse_engine.lef"
gds = "build/parse_engine/final.gds"
lib = { slow = "build/parse_engine/parse_engine_slow.lib", typical = "build/parse_engine/parse_engine_typical.lib", fast = "build/parse_engine/parse_engine_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mpp_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpp_top/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement"

# AHB-Lite attributes that the configuration port does not use (doc/interface.rst, AHB port)
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]", "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]"]
reason = "every transfer is taken as a 32-bit word access: haddr[1:0], htrans[0] (sequential or not) and the size, burst and protection attributes are not used"

# CLOCK-DOMAIN CROSSINGS (rtl/top/ahb_subordinate.sv, rtl/top/cfg_access.sv, doc/interface.rst)
[[crossing]]
scheme = "reset"
from = ["pkt_rst_n", "ahb_rst_n"]
to = ["u_pkt_reset.stage1", "u_ahb_reset.stage1"]
reason = "each asynchronous reset input is asserted asynchronously and released through its own two-flop reset synchronizer (rtl/common/reset_sync.sv)"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.u_ahb_subordinate.req", "u_cfg.u_ahb_subordinate.flush_req", "u_cfg.u_ahb_subordinate.ahb_seen", "u_cfg.u_cfg_access.ack", "u_cfg.u_cfg_access.flush_ack", "u_cfg.u_cfg_access.pkt_fresh"]
reason = "the four-phase request and acknowledge handshake between the AHB and packet domains, and its flush and status levels, each through a two-flop synchronizer (rtl/common/sync_2ff.sv)"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.u_ahb_subordinate.hold_addr", "u_cfg.u_ahb_subordinate.hold_write", "u_cfg.u_ahb_subordinate.hold_wdata"]
to = ["u_cfg.u_cfg_access.addr", "u_cfg.u_cfg_access.cfg_write", "u_cfg.u_cfg_access.cfg_wdata"]
reason = "held in the AHB domain from before req rises until ack is seen, and taken once in the packet domain in the cycle that starts the access, which follows from the synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.u_cfg_access.read_data"]
to = ["u_cfg.u_ahb_subordinate.hrdata"]
reason = "held in the packet domain until req falls, and taken in the AHB domain when the synchronized ack is seen"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_pe*.scan_in"]
modes = ["func"]
reason = "scan_in reaches only scan flops' SI pins, which functional mode never selects (scan_en at 0); proved on the final netlists by make scan-data-paths"

# Feed points are in the included sources file (make power-sources).
[power]
# The macros' fixed power draws the most current at 0.63 V, and leakage at 100 C is about seven times typical.
corner = "SS"
