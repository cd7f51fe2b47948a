# Dervock-RCF fit partition: the specification's limits
kind = "block"
kit = "asap7"

# Planned size 75,000 cells; the ceiling allows for synthesis settings
cells = 150000

[limits]
# 3% per rail at 1.25 times virus power is 2.4% at virus power,
# shared as 0.8% in the partition and 1.6% at the top
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# Outline at the 62% starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 25800
