kind = "block"
kit = "asap7"
cells = 24000   # the bank estimate

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[limits]
ir_drop_pct = 0.5   # bank share of 2%, the top grid holds the rest

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0   # per partial-sum ram

[[goal]]
figure = "die_area_um2"
max = 29934   # outline fixed at RTL freeze: 141.048 x 212.22 um
