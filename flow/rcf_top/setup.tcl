# Top-level settings

# Floorplan
set die_width_over_height 1.5
set partition_channel 10.2
# The north partitions are mirrored, so their M4 pins land on the top's M4
# tracks only where the die height less twice the track offset is a whole
# number of track pitches.
set pin_track_pitch 0.048
set pin_track_offset 0.012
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
set pin_channel 21.6

# Pins
# Sign-off failed the top's output ports that shared their driver's net with
# gates, so each such port gets a buffer of its own.
set port_loads_need_buffer 1
set west_ports {ingest_*}
set east_ports {result_*}
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5}

# Power grid
# The spine's M5 and M6 straps stand at the kit's pitch: at twice that pitch
# the rails between them dropped 2.3% at the spine centre.
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set macro_m5_pitch 2.16
set m7_width 0.544
set m7_spacing 0.5
set m7_pitch 10.8
# Over the partitions M7 is the only path from M8 down to their M6 pins.
set part_m7_spacing 0.176
set part_m7_pitch 1.44
# M8 and M9 carry the partitions' current from the bumps at 0.4 ohm a
# square, so their pairs stand at the widest strap (2 um) and cover two
# thirds of the die.
set m8_width 2.0
set m8_spacing 1.125
set m8_pitch 6.25
set m9_width 2.0
set m9_spacing 1.125
set m9_pitch 6.25
set bump_pad 16.0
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
# The spine over the table macros overflowed by one M5 track at 0.60.
set place_density 0.58
set setup_margin 0
