# Partition floorplan

source [file join $::env(FLOW_ROOT) common kit.tcl]
source [file join $::env(FLOW_ROOT) common reports.tcl]
source [file join $::env(FLOW_ROOT) common scan.tcl]
source [file join $::env(FLOW_ROOT) common power.tcl]
source [file join $::env(FLOW_ROOT) rcf_fit setup.tcl]

# Read the design
read_kit_lefs
read_kit_libs slow
read_verilog [flow_setting NETLIST]
link_design $level
read_sdc [flow_setting SDC_FILE]
set_kit_parasitics
set_dont_use [flow_setting PNR_DONT_USE]

# Swap in scan flops
# The swap comes first, so that the core is sized with the scan flops.
swap_scan_flops $scan_enable $scan_exclude

# Size the core
# A speed grade keeps release 1.1's outline and gives its die and core.
set fixed_die [flow_setting RCF_FIT_DIE none]
if {$fixed_die eq "none"} {
  initialize_floorplan -utilization $core_utilization \
    -aspect_ratio [expr {1.0 / $core_width_over_height}] \
    -core_space $core_margin -site $site
} else {
  initialize_floorplan -die_area $fixed_die -core_area [flow_setting RCF_FIT_CORE] -site $site
}
source [flow_setting TRACKS_TCL]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Read back the core box
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
puts "floorplan: core from $core_x0 $core_y0 to top $core_y1"

# Find the macros
proc macros_of {master} {
  set names {}
  foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
    lappend names [get_full_name $cell]
  }
  return [lsort -dictionary $names]
}
set banks [macros_of $bank_master]
set captures [macros_of $capture_master]
if {[llength $banks] != 9 || [llength $captures] != 1} {
  error "floorplan: expected nine banks and one capture macro, found [llength $banks] and [llength $captures]"
}
set pairs {}
for {set index 0} {$index < 8} {incr index 2} {
  lappend pairs [lrange $banks $index [expr {$index + 1}]]
}
lappend pairs [list [lindex $banks 8] [lindex $captures 0]]

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Place the macro pairs
# A macro has its pins on its west edge in R0, so the western macro of a pair
# is mirrored to face east. North row macros are flipped as well, so that
# both rows keep their pins in the same order from the core edge.
proc place_pairs {pairs indexes row} {
  global core_x0 core_y0 core_y1 pin_channel pair_gap m5_pitch
  set x $core_x0
  foreach index $indexes {
    lassign [lindex $pairs $index] west east
    lassign [macro_size $west] west_width west_height
    lassign [macro_size $east] east_width east_height
    if {$row eq "north"} {
      place_macro -macro_name $west -location [list $x [expr {$core_y1 - $west_height}]] -orientation R180
      set x [expr {$x + $west_width + $pin_channel}]
      place_macro -macro_name $east -location [list $x [expr {$core_y1 - $east_height}]] -orientation MX
    } else {
      place_macro -macro_name $west -location [list $x $core_y0] -orientation MY
      set x [expr {$x + $west_width + $pin_channel}]
      place_macro -macro_name $east -location [list $x $core_y0] -orientation R0
    }
    # Start the next pair a whole number of M5 pitches after the first, so
    # that every channel holds the same two strap pairs. A channel holds the
    # macros' pins and their busiest logic, and with one pair it dropped
    # 0.84% at virus power.
    set x [expr {$x + $east_width + $pair_gap}]
    set x [expr {$core_x0 + ceil(($x - $core_x0) / $m5_pitch - 1e-6) * $m5_pitch}]
  }
  puts "floorplan: $row row ends at x $x"
}
place_pairs $pairs $north_pairs north
place_pairs $pairs $south_pairs south

# Find the gaps between the backs of two pairs
# A gap of a few microns holds a sliver of rows whose cells reach their nets
# only over the macros, where M4 is blocked, and global routing overflowed
# there. The rows in each gap are removed once the taps are in.
set backs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend backs [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set backs [lsort -integer -index 0 $backs]
set gaps {}
foreach left [lrange $backs 0 end-1] right [lrange $backs 1 end] {
  lassign $left left_x0 left_x1 left_y0 left_y1
  lassign $right right_x0 right_x1 right_y0 right_y1
  set gap [expr {($right_x0 - $left_x1) / double($dbu)}]
  if {$gap > 0 && $gap < $pin_channel} {
    lappend gaps [list $left_x1 [expr {max($left_y0, $right_y0)}] $right_x0 [expr {min($left_y1, $right_y1)}]]
  }
}

# Keep cells off the macro halos
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Remove the rows in the gaps between pairs, with their taps
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    lappend taps $inst
  }
}
foreach gap $gaps {
  lassign $gap gap_x0 gap_y0 gap_x1 gap_y1
  set margin [[[lindex [$block getRows] 0] getBBox] dy]
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $gap_x0 && [$box xMax] <= $gap_x1 && [$box yMin] >= $gap_y0 - $margin
        && [$box yMax] <= $gap_y1 + $margin} {
      odb::dbRow_destroy $row
      incr rows
    }
  }
  set kept {}
  foreach inst $taps {
    set box [$inst getBBox]
    if {[$box xMin] >= $gap_x0 && [$box xMax] <= $gap_x1 && [$box yMin] >= $gap_y0 - $margin
        && [$box yMax] <= $gap_y1 + $margin} {
      odb::dbInst_destroy $inst
    } else {
      lappend kept $inst
    }
  }
  set taps $kept
  puts [format "floorplan: %d rows removed in the %.2f um gap at x %.2f" $rows \
    [expr {($gap_x1 - $gap_x0) / double($dbu)}] [expr {$gap_x0 / double($dbu)}]]
}

# Build the power grid
build_block_grid

# Place the pins on the spine side
set die [$block getDieArea]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set north_names {}
foreach pattern $north_end_ports {
  foreach port [get_ports $pattern] {
    lappend north_names [get_full_name $port]
  }
}
set other_names {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name ni $north_names} {
    lappend other_names $name
  }
}
set_io_pin_constraint -pin_names $north_names \
  -region "$pin_edge:[expr {$die_y1 - $north_end_length}]-$die_y1"
set_io_pin_constraint -pin_names $other_names -region "$pin_edge:*"
# A speed grade places every pin where release 1.1 has it (a pin plan)
set pin_plan [flow_setting RCF_FIT_PIN_PLAN none]
if {$pin_plan eq "none"} {
  place_pins -hor_layers $pin_layer -ver_layers M5 -min_distance 2 -min_distance_in_tracks
} else {
  source $pin_plan
  puts "floorplan: pins from $pin_plan"
}

save_stage floorplan
write_stage_report floorplan
