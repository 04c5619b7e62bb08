# epazote_ibc, tall derivative: the specification's limits at 1.41 GHz in the second chip's slot
kind = "block"
kit = "asap7"

# size ceiling: twice the planned 80,000 placed cells
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power counted for static drop, every instance taken as active
[power.macro_mw]
fakeram_256x128 = 1.8
fakeregfile_64x64 = 1.0

# clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# clocks, scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.021]

# port budgets, functional mode, as a share of the port's clock period
[[timing.port]]
name = ["seed_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["src_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["md_*"]
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every other port and mode, drivers and loads everywhere
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# throughput of the sustained workload
[[goal]]
figure = "bench_lane_occupancy_pct"
min = 90.0

# step turnaround, longest over all bench runs
[[goal]]
figure = "bench_max_turnaround_cycles"
max = 14.0

# outline of the second chip's slot: 186.30 x 298.08 um die, 1:1.6 tall, the same area as the 1.41 GHz grade
[[goal]]
figure = "die_area_um2"
min = 55525.0
max = 55540.0
