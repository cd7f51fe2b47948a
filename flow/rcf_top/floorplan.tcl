# Top-level floorplan

source [file join $::env(FLOW_ROOT) common kit.tcl]
source [file join $::env(FLOW_ROOT) common reports.tcl]
source [file join $::env(FLOW_ROOT) common scan.tcl]
source [file join $::env(FLOW_ROOT) common power.tcl]
source [file join $::env(FLOW_ROOT) rcf_top setup.tcl]

# Read the design
read_kit_lefs
read_kit_libs slow
read_verilog [flow_setting NETLIST]
link_design $level
read_sdc [flow_setting SDC_FILE]
set_kit_parasitics
set_dont_use [flow_setting PNR_DONT_USE]

# Size the die from the partition
# Two partitions and at least the channel set the height, rounded up to whole
# rows that also keep the mirrored partitions' pins on track, and the spine
# takes what the 3:2 width leaves between the partitions.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partition [[ord::get_db] findMaster $partition_master]
set part_width [expr {[$partition getWidth] / double($dbu)}]
set part_height [expr {[$partition getHeight] / double($dbu)}]
foreach library [[ord::get_db] getLibs] {
  set row_site [$library findSite $site]
  if {$row_site ne "NULL"} {
    break
  }
}
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set rows [expr {int(ceil((2 * $part_height + $partition_channel) / $row_height))}]
while {1} {
  set die_height [expr {$rows * $row_height}]
  set misfit [expr {fmod($die_height - 2 * $pin_track_offset + 1e-6, $pin_track_pitch)}]
  if {$misfit < 2e-6} {
    break
  }
  incr rows
}
set die_width [expr {ceil($die_height * $die_width_over_height / $site_width) * $site_width}]
set channel [expr {$die_height - 2 * $part_height}]
set spine [expr {$die_width - 2 * $part_width}]
puts [format "floorplan: die %.3f x %.3f um, channel %.3f um, spine %.3f um" \
  $die_width $die_height $channel $spine]
if {$channel > 12.0} {
  error "floorplan: channel of $channel um is over 12 um"
}

# The partitions stand flush with the die edges, while the rows and straps
# keep a small margin inside, so that no rail or strap overhangs the die.
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] \
    [expr {$die_height - $core_margin}]]
source [flow_setting TRACKS_TCL]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Place the partitions against the west and east edges
set found 0
foreach cell [get_cells -filter "ref_name == $partition_master"] {
  set name [get_full_name $cell]
  if {![dict exists $partition_slots $name]} {
    error "floorplan: no slot for partition $name"
  }
  lassign [dict get $partition_slots $name] side row orient
  set x [expr {$side eq "west" ? 0.0 : $die_width - $part_width}]
  set y [expr {$row eq "south" ? 0.0 : $die_height - $part_height}]
  # Set by odb, as place_macro takes no place outside the core
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  incr found
}
if {$found != [dict size $partition_slots]} {
  error "floorplan: found $found partitions"
}

# Place the table macros at the spine centre, pins facing
set tables [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $table_master"] {get_full_name $cell}]]
if {[llength $tables] != 2} {
  error "floorplan: expected two table macros, found [llength $tables]"
}
set table [[ord::get_db] findMaster $table_master]
set table_width [expr {[$table getWidth] / double($dbu)}]
set table_height [expr {[$table getHeight] / double($dbu)}]
set table_y [expr {$die_height / 2.0 - $table_height / 2.0}]
place_macro -macro_name [lindex $tables 0] -orientation MY \
  -location [list [expr {$die_width / 2.0 - $pin_channel / 2.0 - $table_width}] $table_y]
place_macro -macro_name [lindex $tables 1] -orientation R0 \
  -location [list [expr {$die_width / 2.0 + $pin_channel / 2.0}] $table_y]

# Keep cells off the macro halos
foreach name $tables {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid and record the bumps
build_top_grid
write_bump_sources [file join $level_dir power_sources.toml]

# Place the pins
# Ingest pins go into the west channel, result pins into the east channel and
# all others onto the south edge of the spine.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
set west_names [port_names $west_ports]
set east_names [port_names $east_ports]
set south_names {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name ni $west_names && $name ni $east_names} {
    lappend south_names $name
  }
}
set channel_low [expr {$part_height + 0.5}]
set channel_high [expr {$die_height - $part_height - 0.5}]
set_io_pin_constraint -pin_names $west_names -region "left:$channel_low-$channel_high"
set_io_pin_constraint -pin_names $east_names -region "right:$channel_low-$channel_high"
set_io_pin_constraint -pin_names $south_names \
  -region "bottom:[expr {$part_width + 1.0}]-[expr {$die_width - $part_width - 1.0}]"
# A speed grade places every pin where release 1.1 has it (a pin plan)
set pin_plan [flow_setting RCF_TOP_PIN_PLAN none]
if {$pin_plan eq "none"} {
  place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -min_distance 1 -min_distance_in_tracks
} else {
  source $pin_plan
  puts "floorplan: pins from $pin_plan"
}

# Swap in scan flops
swap_scan_flops $scan_enable $scan_exclude

save_stage floorplan
write_stage_report floorplan
