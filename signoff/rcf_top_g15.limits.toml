# Dervock-RCF top level, 1.5 GHz grade: the specification's limits
kind = "block"
kit = "asap7"

# Planned size 35,000 cells of its own; the ceiling allows for synthesis settings
cells = 70000

[limits]
# 3% per rail at 1.25 times virus power is 2.4% at virus power. The
# grade's power rises with its clock, and the top's share of the drop
# with it, so the 2.4% is shared as 0.7% in a partition and 1.7% at the top
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, 1.5 GHz grade
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.6666
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# AHB fabric clock
[[timing.clock]]
name = ["hclk"]
modes = ["func", "bist"]
period_ns = 2.0
uncertainty_ns = [0.04, 0.04]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.04, 0.04]

# TAP clock
[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "bist"]
period_ns = 20.0
uncertainty_ns = [0.04, 0.04]

# Tile ingest, west edge
# The renderer and defect detector move to the grade's clock as well, so
# the outside keeps the share of the cycle that 330 ps is at 1.35 GHz
[[timing.port]]
name = ["ingest_*"]
modes = ["func", "bist"]
input_pct = [0.0, 44.56]
output_pct = [0.0, 44.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Results, east edge
# The share of the cycle that 300 ps is at 1.35 GHz
[[timing.port]]
name = ["result_*"]
modes = ["func", "bist"]
input_pct = [0.0, 40.51]
output_pct = [0.0, 40.51]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# AHB-Lite, south edge
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput of the workload run at two lanes
[[goal]]
figure = "bench_load_cycles"
max = 3200

[[goal]]
figure = "bench_iteration_cycles"
max = 2300

[[goal]]
figure = "bench_tile_cycles"
max = 12400

# Outline of four partitions and the spine at 3:2, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 139000
