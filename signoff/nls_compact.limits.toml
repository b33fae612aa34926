kind = "block"
kit = "asap7"
# the compact derivative of nls: the same function, clocks and targets in a
# smaller outline
# planned size about 80,000 cells; ceiling at twice that
cells = 160000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro powers for the drop analysis, from abstract models
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x32 = 2.5
macro_mw.fakeram7_128x64 = 2.5

# functional clocks
[[timing.clock]]
name = "CLK_CORE"
modes = ["func"]
period_ns = 0.740741
uncertainty_ns = [0.008, 0.02222]

[[timing.clock]]
name = "CLK_D2"
modes = ["func"]
period_ns = 1.481482
uncertainty_ns = [0.008, 0.04444]

[[timing.clock]]
name = "CLK_D4"
modes = ["func"]
period_ns = 2.962964
uncertainty_ns = [0.008, 0.08888]

[[timing.clock]]
name = "HCLK"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# forwarded divided clocks, by their output ports
[[timing.clock]]
name = "clk_d2_out"
modes = ["func"]
period_ns = 1.481482
uncertainty_ns = [0.008, 0.04444]

[[timing.clock]]
name = "clk_d4_out"
modes = ["func"]
period_ns = 2.962964
uncertainty_ns = [0.008, 0.08888]

# scan clock, defined in shift and optionally in func
[[timing.clock]]
name = "TCK"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift: every clock comes from tck
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# port budgets by interface
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["func"]
input_ns = [0.0, 1.375]
output_ns = [0.0, 1.250]

[[timing.port]]
name = "corr_*"
modes = ["func"]
output_ns = [0.0, 1.480]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# full search of one 20 ms period: 200 blocks of 384 offsets
[[goal]]
figure = "full_search_cycles"
value = "bench_search_block_cycles * 200"
max = 27000000

# the same search with 12 lanes must still fit the period
[[goal]]
figure = "full_search_cycles_12_lanes"
value = "bench_search_block_cycles * 200 * bench_lanes / 12"
max = 27000000

# outline about 10% below that of nls (71,694 um2)
[[goal]]
figure = "die_area_um2"
max = 64600
