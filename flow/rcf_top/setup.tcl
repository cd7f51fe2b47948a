# Top-level settings

# Floorplan
set die_width_over_height 1.5
set partition_channel 10.8
set core_margin 1.08
set site asap7sc7p5t
set signal_layers M2-M7
set clock_layers M4-M7

# Partitions and table macros
# Every partition faces its signal pins, on its own east edge, to the spine.
set partition_master rcf_fit
set partition_slots {
  u_fit0 {west south R0}
  u_fit1 {west north MX}
  u_fit2 {east south MY}
  u_fit3 {east north R180}
}
set table_master fakeram_256x128
set macro_halo 1.08
set pin_channel 10.8

# Pins
set west_ports {ingest_*}
set east_ports {result_*}
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5}

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 10.8
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.8
set macro_m5_pitch 2.16
set m7_width 0.544
set m7_spacing 0.5
set m7_pitch 10.8
set m8_width 1.6
set m8_spacing 1.6
set m8_pitch 25.0
set m9_width 1.6
set m9_spacing 1.6
set m9_pitch 25.0
set bump_pitch 50.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan
# The top's own chains are 128 to 143. Synchronizers and the TAP stay out of
# them, because the TAP must keep its state while the chains shift.
set scan_enable scan_en
set scan_first_chain 128
set scan_chains 16
set scan_exclude {*.stage1* *.stage2* u_tap.*}

# Placement
set place_density 0.60
set setup_margin 0
