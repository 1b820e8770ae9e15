kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeram_256x64 = 4.0, fakeram7_64x256 = 4.0 }

[[timing.clock]]
name = "pkt_clk"
modes = ["func"]
period_ns = 1.0416
uncertainty_ns = [0.008, 0.03125]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]
