# Dervock-RCF fit partition, 1.5 GHz grade: the specification's limits
kind = "block"
kit = "asap7"

# Planned size 75,000 cells; the ceiling allows for synthesis settings
cells = 150000

[limits]
# 3% per rail at 1.25 times virus power is 2.4% at virus power. The
# grade's power rises with its clock, and the top's share of the drop
# with it, so the 2.4% is shared as 0.7% in a partition and 1.7% at the top
ir_drop_pct = 0.7

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# Outline at the 62% starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 25800
