# Torun-PBE, one hardened level, from the block implementation specification,
# at the 1.25 GHz speed grade of release 2.0
kind = "block"
kit = "asap7"

# planned size: twice the level's estimate of 82,000 cells, since synthesis
# settings alone move the count by half; the sizing parameter LANES sets it
cells = 164000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static IR drop is computed with these memory powers: the specification's
# 3 and 6 mW at 1.15 GHz, scaled to 1.25 GHz and rounded up
[power]
macro_mw = { fakeram_256x64 = 3.3, fakeram7_64x256 = 6.6 }

# clocks: core 1.25 GHz and register port 50 MHz in func, scan shift 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.026]

# port budgets: time outside the block, against the mean clock arrival;
# the neighbours' delays do not scale with the core clock
[[timing.port]]
name = ["vertex_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["union_*"]
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# scan ports: 40% of the clock that times them, in either mode
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# the tester drives and samples every other port in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# throughput: active edges moved a cycle on the sustained workload,
# at least 90% of the lane count
[[goal]]
figure = "lane_throughput"
value = "bench_edges_per_cycle / bench_lanes"
min = 0.9

# outline at RTL freeze: the 2:1 rectangle that 62% starting utilization gave
# the frozen netlist, 305.856 x 155.520 um
[[goal]]
figure = "die_area_um2"
max = 47600

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.95
max = 2.05
