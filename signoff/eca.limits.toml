kind = "block"
kit = "asap7"
cells = 16000   # the top's own estimate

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

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 1.5   # top grid share of 2%, the bank holds the rest

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 1.0   # per coefficient ram

[[goal]]
figure = "bench_ingress_bytes_per_cycle"
min = 64.0

[[goal]]
figure = "bench_write_latency_cycles"
max = 10

[[goal]]
figure = "bench_write_latency_spread_cycles"
max = 0

[[goal]]
figure = "die_area_um2"
max = 159816   # outline fixed at RTL freeze: 342.144 x 467.1 um
