kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

# crossings are bounded by one period of the faster core clock
[timing]
max_delay_ns = 0.9

# the speed grade: nine times the 122.88 Msps NR rate, 1105.92 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.90422
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 16.276
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# the neighbours' budgets stay as the specification gives them at 983.04 MHz
[[timing.port]]
name = "gram_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.510]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# the specification's macro power at 983.04 MHz, times 9/8 for the accesses a second
macro_mw = { fakeram_256x64 = 1.6875, fakeram_256x128 = 2.8125, fakeram7_128x64 = 1.125 }

[[goal]]
figure = "node_cost_ratio"
value = "bench_node_cycles * bench_lanes / (64 + 4 * bench_lanes)"
max = 1.10

# the die of releases 1.0 to 2.0, which the speed grade keeps
[[goal]]
figure = "die_area_um2"
max = 51400

# workload power: less energy a cycle than the 60 mW ceiling of release 2.0 at 983.04 MHz
[[goal]]
figure = "power_mw"
max = 62

# clock power of release 2.0 in this outline (7.456 mW), times 9/8
[[goal]]
figure = "clock_power_mw"
max = 8.39
