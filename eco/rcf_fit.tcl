# Partition ECO settings

# Straps
# New straps stand midway between the core pairs, at the core pitch.
set eco_strap_layers {M5 M6}
set eco_strap_pitch {M5 5.4 M6 5.4}
set eco_rail_layer M2
set eco_top_grid_layer M6
set eco_min_strap 2.0
# Macros and partitions, with their 1.08 um halo and some room
set eco_macro_keepout 1.6

# Clock buffers
set eco_cluster_distance 1.0
set eco_spread_sites 8
set eco_spread_reach 5.0

# Timing
# Nets on paths within these slacks of the frozen layout (ps, setup at the
# slow corner and hold at the fast one) keep their wires.
set eco_critical_setup 25
set eco_critical_hold 10
set eco_setup_margin 8
set eco_hold_margin 0
set eco_repair_rounds 4
