kind = "block"
kit = "asap7"

# ceiling at twice the planned 80,000 cells
cells = 160000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# ir drop at the slow corner, with the assumed macro power
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.5

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# port budgets, functional mode
[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "east_*"
modes = ["func"]
output_ns = [0.0, 0.405]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# sustained throughput against 768 N / LANES cycles a tile
[[goal]]
figure = "throughput_efficiency"
value = "bench_ideal_cycles / bench_cycles"
min = 0.95

# outline fixed at RTL freeze: the base die of 351.702 x 271.080 um; the north die lies inside it
[[goal]]
figure = "die_area_um2"
max = 95340
