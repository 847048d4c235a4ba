# Potes-HSEL compact outline, flat block on ASAP7: the specification's limits.
# The 1.05 GHz block's function, clocks and ports in a die of the same height and smaller width.
kind = "block"
kit = "asap7"
cells = 160000                     # ceiling: twice the 80,000-cell estimate at eight lanes

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[power]
macro_mw.fakeram7_256x32 = 1.5     # lane likelihood table
macro_mw.fakeregfile_128x64 = 2.0  # per-layer hit buffer
macro_mw.fakeram_256x128 = 4.0     # list bank

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # power grid on M8 and M9

# clocks: the core clock on port clk, the control clock generated from it at half rate
[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 1.904
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets in functional mode, each interface in both directions
[[timing.port]]
name = ["road_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["ctrl_phase"]              # the processor's control-clock phase, on the core clock
modes = ["func"]
input_ns = [0.0, 0.475]

[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_ns = [0.0, 0.475]

[[timing.port]]
name = ["fit_*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.950]
output_ns = [0.0, 0.950]

# scan shift at 100 MHz: every port gets 40% of the shift period outside the block
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads of the neighbouring blocks, in every mode
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained road rate: one road every 32/L cycles with L lanes
[[goal]]
figure = "road_interval_x_lanes"
value = "bench_road_interval_cycles * bench_lanes"
max = 32.0

# the lane count of the 1.05 GHz block
[[goal]]
figure = "bench_lanes"
min = 10
max = 10

# road acceptance to the first list beat, without contention
[[goal]]
figure = "bench_road_latency_cycles"
max = 52

# the compact outline: die at most 216.76 x 155.79 um
[[goal]]
figure = "die_area_um2"
max = 33770.0
