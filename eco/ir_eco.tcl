# Static drop ECO on the frozen routed layout

source [file join $::env(FLOW_ROOT) common kit.tcl]
source [file join $::env(FLOW_ROOT) common reports.tcl]
source [file join $::env(FLOW_ROOT) common corners.tcl]
source [file join $::env(FLOW_ROOT) common routing.tcl]
set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir straps.tcl]
source [file join $eco_dir $level.tcl]
source [flow_setting IR_ECO_REGIONS]
puts "ir_eco: [llength $hot_windows] hot windows of $level"

# Route in detail, fill, save and extract
# The stage is saved before extraction, which drops the router's patches.
proc route_and_extract {stage} {
  global level level_dir corners
  if {$level eq "rcf_top"} {
    check_block_pin_tracks M4
  }
  set drc [route_in_detail $stage]
  puts "ir_eco: $drc router DRC violations"
  fill_rows [flow_setting VT_TAGS]
  save_stage $stage
  extract_parasitics -ext_model_file [flow_setting RCX_RULES]
  write_spef [file join $level_dir $stage.spef]
  foreach corner $corners {
    read_spef -corner $corner [file join $level_dir $stage.spef]
  }
  return $drc
}

# Worst setup and hold over the corners, in both modes and in func mode
proc mode_slacks {corners} {
  set setup 1e30
  set hold 1e30
  set test_ports [get_ports -quiet {scan_en test_mode}]
  foreach held [expr {[llength $test_ports] > 0 ? {0 1} : {0}}] {
    if {$held} {
      set_case_analysis 0 $test_ports
    }
    foreach corner $corners {
      set setup [expr {min($setup, [worst_slack -max -corner $corner])}]
      set hold [expr {min($hold, [worst_slack -min -corner $corner])}]
    }
    if {$held} {
      unset_case_analysis $test_ports
    }
  }
  return [list $setup $hold]
}

# Signal nets on the pins of some cells
proc cell_nets {names} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $net 1
      }
    }
  }
  return [dict keys $nets]
}

# Load the frozen layout with its extracted wires
set corners {slow fast}
load_stage_corners eco $corners
set fast_vt [flow_setting ECO_FAST_VT none]
if {$fast_vt ne "none"} {
  foreach corner $corners {
    foreach lib [flow_setting ECO_FAST_[string toupper $corner]_LIBS] {
      read_liberty -corner $corner $lib
    }
  }
  # Repair keeps to the flow's own Vt, as at routing
  set_dont_use [list *_ASAP7_75t_$fast_vt]
}
constrain_propagated
foreach corner $corners {
  read_spef -corner $corner [file join $level_dir eco.spef]
}
pin_route_threads
write_corner_report ir_eco_frozen $corners clk
lassign [mode_slacks $corners] frozen_setup frozen_hold

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set frozen_cells [dict create]
foreach inst [$block getInsts] {
  dict set frozen_cells [$inst getName] [[$inst getMaster] getName]
}

# Open the routes
remove_fillers
global_route -start_incremental

# Keep the timing-critical nets as they are
# Rerouted around a new via, a net near a critical path can lose more than
# the path had in hand, and repair cannot win it back where hold buffers
# fill the path. New shapes therefore keep clear of the wires of every net
# on a path within the critical slack of the frozen layout.
set critical [critical_nets $corners $eco_critical_setup $eco_critical_hold]
set critical_shapes [net_shapes $critical]
set critical_index [index_shapes $critical_shapes]
puts "ir_eco: [llength $critical] critical nets kept, [llength $critical_shapes] shapes"

# Plan the midway straps
set keepout_halo [expr {round($eco_macro_keepout * $dbu)}]
set new_straps [dict create]
set old_straps [dict create]
foreach layer_name $eco_strap_layers {
  set pitch [dict get $eco_strap_pitch $layer_name]
  set keepouts [concat [layer_keepouts $layer_name $keepout_halo] [layer_boxes $critical_shapes $layer_name]]
  foreach net_name {VDD VSS} {
    dict set old_straps $net_name $layer_name [grid_straps $net_name $layer_name]
    dict set new_straps $net_name $layer_name {}
  }
  foreach strap [plan_midway_straps $layer_name $pitch $hot_windows $keepouts $eco_min_strap] {
    lassign $strap net_name centre low high width
    dict with new_straps {
      dict lappend $net_name $layer_name [list $centre $low $high $width]
    }
  }
}

# Plan the vias to the layers above and below
# Each pair of adjacent grid layers gets a via where a new strap crosses an
# old or new strap of its own net. New straps on the lowest strap layer get
# the grid's own via stack down to each rail of their net. A via whose
# shapes come near a critical net is left out.
set chain [concat $eco_rail_layer $eco_strap_layers]
if {$eco_top_grid_layer ni $chain} {
  lappend chain $eco_top_grid_layer
}
set planned_vias {}
set skipped_vias 0
foreach lower [lrange $chain 0 end-1] upper [lrange $chain 1 end] {
  foreach net_name {VDD VSS} {
    set lower_new [expr {[dict exists $new_straps $net_name $lower] ? [dict get $new_straps $net_name $lower] : {}}]
    set upper_new [expr {[dict exists $new_straps $net_name $upper] ? [dict get $new_straps $net_name $upper] : {}}]
    if {[llength $lower_new] + [llength $upper_new] == 0} {
      continue
    }
    if {$lower eq $eco_rail_layer} {
      set lower_old [grid_rails $net_name $lower]
    } elseif {[dict exists $old_straps $net_name $lower]} {
      set lower_old [dict get $old_straps $net_name $lower]
    } else {
      set lower_old [grid_straps $net_name $lower]
    }
    if {[dict exists $old_straps $net_name $upper]} {
      set upper_old [dict get $old_straps $net_name $upper]
    } else {
      set upper_old [grid_straps $net_name $upper]
    }
    set vertical_lower [expr {[[[ord::get_db_tech] findLayer $lower] getDirection] eq "VERTICAL"}]
    set points {}
    foreach {news olds} [list $lower_new [concat $upper_old $upper_new] $lower_old $upper_new] {
      if {$vertical_lower} {
        lappend points {*}[crossing_points $news $olds]
      } else {
        lappend points {*}[crossing_points $olds $news]
      }
    }
    if {$lower eq $eco_rail_layer} {
      set parts [rail_stack $net_name $lower $upper [grid_width [dict get $old_straps $net_name $upper]]]
    } else {
      # The via must fit the core straps, not the wider shapes of a block's pins
      set lower_width [grid_width [expr {[llength $lower_old] ? $lower_old : $lower_new}]]
      set upper_width [grid_width [expr {[llength $upper_old] ? $upper_old : $upper_new}]]
      set parts [list [list via [grid_via $net_name $lower $upper $lower_width $upper_width]]]
    }
    foreach point [lsort -unique $points] {
      lassign $point x y
      if {[shapes_hit $critical_index [stack_shapes $parts $x $y]]} {
        incr skipped_vias
        continue
      }
      lappend planned_vias [list $net_name $lower $upper $x $y $parts]
    }
  }
}
puts "ir_eco: [llength $planned_vias] vias planned, $skipped_vias left out beside critical nets"

# Drop new straps that no via ties to the grid
# New straps joined by vias form groups, and a group counts only where one
# of its vias lands on an old strap or rail.
lassign [tied_straps $new_straps $planned_vias] new_straps planned_vias dropped
puts "ir_eco: $dropped new straps dropped, not tied to the grid"

# Add the straps and vias
set via_counts [dict create]
foreach net_name {VDD VSS} {
  foreach layer_name $eco_strap_layers {
    foreach strap [dict get $new_straps $net_name $layer_name] {
      add_strap $layer_name $net_name {*}$strap
    }
    puts "ir_eco: $net_name [llength [dict get $new_straps $net_name $layer_name]] new $layer_name straps"
  }
}
foreach via $planned_vias {
  lassign $via net_name lower upper x y parts
  add_stack $net_name $parts $x $y
  dict incr via_counts "$net_name $lower-$upper"
}
dict for {key count} $via_counts {
  puts "ir_eco: $count new vias $key"
}

# Spread clustered leaf clock buffers
set moved [dict create]
foreach members [clock_clusters $hot_windows $eco_cluster_distance] {
  set places [dict create]
  foreach inst $members {
    dict set places [$inst getName] [$inst getLocation]
  }
  foreach inst [spread_cluster $members $eco_spread_sites [expr {round($eco_spread_reach * $dbu)}]] {
    dict set moved [$inst getName] [dict get $places [$inst getName]]
  }
}
if {[dict size $moved] > 0} {
  place_changed [dict keys $moved]
}
puts "ir_eco: [dict size $moved] leaf clock buffers moved"

# Route again what the straps cut and what the moves left open
set reroute [dict create]
foreach net [clashing_nets] {
  dict set reroute [$net getName] strap
}
foreach net [cell_nets [dict keys $moved]] {
  dict set reroute [$net getName] moved
}
foreach name [dict keys $reroute] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set critical_names [lmap net $critical {$net getName}]
set touched [llength [lmap name [dict keys $reroute] {expr {$name in $critical_names ? $name : [continue]}}]]
puts "ir_eco: [dict size $reroute] nets to route again, $touched of them critical"
global_route -end_incremental
set drc [route_and_extract ir_eco]

# Close timing again where the new wires lost it
# A round runs while setup or hold lies below its margin, or below the
# frozen layout's own figure less 0.5 ps where that is lower, since repair
# of paths that the ECO did not touch only moves more wires. It repairs on
# the extracted wires up to the margins, places the changed cells alone and
# routes their nets again.
set setup_floor [expr {min($eco_setup_margin, $frozen_setup - 0.5)}]
set hold_floor [expr {min($eco_hold_margin, $frozen_hold - 0.5)}]
for {set round 1} {1} {incr round} {
  lassign [mode_slacks $corners] setup hold
  puts [format "ir_eco: setup WNS %.1f ps, hold WNS %.1f ps over the modes and corners" $setup $hold]
  if {($setup >= $setup_floor && $hold >= $hold_floor) || $round > $eco_repair_rounds} {
    break
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  repair_timing_by_mode $eco_setup_margin $eco_hold_margin
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $name
    }
  }
  if {[llength $changed] == 0} {
    puts "ir_eco: repair round $round changed no cell"
    break
  }
  place_changed $changed
  foreach net [cell_nets $changed] {
    dict set reroute [$net getName] repair
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ir_eco: repair round $round changed [llength $changed] cells"
  global_route -end_incremental
  set drc [route_and_extract ir_eco]
}

# Check the finished layout
check_placement -verbose
set antennas [check_antennas -report_file [file join $report_dir ir_eco_antennas.rpt]]
set drc [check_routed_drc ir_eco]

write_timing_report ir_eco
write_stage_report ir_eco
write_corner_report ir_eco $corners clk
if {$level eq "rcf_top"} {
  write_macro_arrivals ir_eco $corners clk
}
write_corner_paths ir_eco $corners
write_route_report ir_eco 0 $drc $antennas

# Record what changed
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER_* $name]} {
    continue
  }
  if {![dict exists $frozen_cells $name]} {
    incr added
  } elseif {[dict get $frozen_cells $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set path [file join $report_dir ir_eco_changes.rpt]
set file [open $path w]
puts $file "# ir_eco: straps, vias, moved buffers and rerouted nets"
foreach net_name {VDD VSS} {
  foreach layer_name $eco_strap_layers {
    set length 0
    foreach strap [dict get $new_straps $net_name $layer_name] {
      incr length [expr {[lindex $strap 2] - [lindex $strap 1]}]
    }
    puts $file [format "%-28s %d, %.1f um" "straps $net_name $layer_name" \
      [llength [dict get $new_straps $net_name $layer_name]] [expr {$length / double($dbu)}]]
  }
}
dict for {key count} $via_counts {
  puts $file [format "%-28s %d" "vias $key" $count]
}
puts $file [format "%-28s %d" "clock buffers moved" [dict size $moved]]
foreach why {strap moved repair} {
  puts $file [format "%-28s %d" "nets rerouted, $why" [llength [lsearch -all [dict values $reroute] $why]]]
}
puts $file [format "%-28s %d" "cells added" $added]
puts $file [format "%-28s %d" "cells resized" $resized]
dict for {name location} $moved {
  lassign $location x y
  lassign [[$block findInst $name] getLocation] new_x new_y
  puts $file [format "moved %-40s %.3f %.3f to %.3f %.3f" $name \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}]]
}
foreach window $hot_windows {
  puts $file "window $window"
}
close $file
puts [exec cat $path]
