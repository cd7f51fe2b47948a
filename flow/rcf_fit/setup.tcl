# Partition settings

# Floorplan
set core_utilization 62
set core_width_over_height 1.2
set core_margin 1.08
set site asap7sc7p5t
set signal_layers M2-M6
set clock_layers M4-M6

# Macros
# Each pair faces its pins into a shared channel; the backs of two pairs
# stand at least a small gap apart. Pairs are listed west to east.
# Every pair stands on the north edge. The partition's south-west corner is a
# die corner in every orientation, and the bumps feed it worst, while the
# north edge faces the die's horizontal centre line. The capture pair, the
# tallest, stands at the west end, away from the pins.
set bank_master fakeram7_256x32
set capture_master fakeram_256x128
set macro_halo 1.08
set pin_channel 10.8
set pair_gap 1.9
set north_pairs {4 0 1 2 3}
set south_pairs {}

# Pins
set pin_edge right
set pin_layer M4
set north_end_ports {clk coef_*}
set north_end_length 45.0

# Power grid
# The straps stand at the kit's pitch: at twice that pitch the rails dropped
# 1.5% at virus power, against 0.8% allowed in the partition. The M6 straps
# are the partition's power pins, on which the top lands its M7 vias, and
# at 0.416 um a crossing takes ten cuts against six at 0.288 um. At 0.544 um
# the channels between the macros overflowed.
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.416
set m6_spacing 0.096
set m6_pitch 5.4
set macro_m5_pitch 2.16
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan
set scan_enable scan_en
set scan_first_chain 0
set scan_chains 32
set scan_exclude {}

# Placement
set place_density 0.70
set setup_margin 0
