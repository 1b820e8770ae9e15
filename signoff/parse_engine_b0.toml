# B0: the signed-off A0 partition taken to 1.000 ns by the timing ECO on its routed database
# (make b0-parse_engine), judged at that period with its placement, wires and logic frozen.
name = "parse_engine_b0"
include = ["signoff/parse_engine.limits.toml", "signoff/parse_engine.sources.toml"]
design = "designs/parse_engine.json"

[files]
synth = "build/parse_engine/synth.v"
odb = "build/parse_engine/b0/final.odb"
gds = "build/parse_engine/b0/final.gds"

# The ECO only swaps cells between threshold-voltage flavours of one footprint.
[frozen]
start = "build/parse_engine/b0/a0_final.odb"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6"]
reason = "B0 is a threshold-voltage ECO of the routed A0 database; no cell moves and no wire changes"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# The bench drives the partition inside the top, which holds the context store.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/parse_engine/func.sdc"]
vars = { PKT_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/parse_engine/shift.sdc"]

# Partition port budgets: half the period in, 40% out
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement"

[[allow]]
what = "unread_input"
names = ["in_last", "in_state[13]", "in_state[14]", "in_state[15]", "in_state[16]", "in_state[17]", "in_state[18]", "in_state[19]", "in_state[21]", "in_state[22]", "in_state[23]"]
reason = "the engine takes the header's end from in_len, and of the state word it reads only the start state, lookahead offset, trailer flag and next header"

# Feed points are in the included sources file (make power-sources).
[power]
# The macros' fixed power draws the most current at 0.63 V, and leakage at 100 C is about seven times typical.
corner = "SS"
# The workload run at B0's period
workload = "test=workload,seed=1 +period_ns=1.0"

# B0 may touch at most 5% of the level's instances over all its ECO rounds.
[[goal]]
figure = "eco_touched_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 5
