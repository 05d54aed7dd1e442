kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.01725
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
macro_mw = { fakeram_256x64 = 1.5, fakeram_256x128 = 2.5, fakeram7_128x64 = 1.0 }

[[goal]]
figure = "node_cost_ratio"
value = "bench_node_cycles * bench_lanes / (64 + 4 * bench_lanes)"
max = 1.10

# the base outline: a 1.5:1 core at 50% floorplan utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 51400
