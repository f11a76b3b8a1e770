kind = "block"
kit = "asap7"
cells = 19000

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_macs_per_cycle"
min = 31.9

[[goal]]
figure = "die_area_um2"
max = 109000
