# Metal-only ECO of the top's supply vias

source [file join $::env(FLOW_ROOT) common kit.tcl]
source [file join $::env(FLOW_ROOT) common reports.tcl]
source [file join $::env(FLOW_ROOT) common corners.tcl]
source [file join $::env(FLOW_ROOT) common routing.tcl]
set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir straps.tcl]
set start_stage [flow_setting METAL_ECO_START]
set stage metal_eco

# Load the start layout with its extracted wires
set corners {slow fast}
load_stage_corners $start_stage $corners
foreach corner $corners {
  foreach lib [flow_setting ECO_FAST_[string toupper $corner]_LIBS] {
    read_liberty -corner $corner $lib
  }
}
set_dont_use [list *_ASAP7_75t_[flow_setting ECO_FAST_VT]]
constrain_propagated
foreach corner $corners {
  read_spef -corner $corner [file join $level_dir $start_stage.spef]
}
pin_route_threads
write_corner_report ${stage}_start $corners clk

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set start_cells [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}

# Partition outlines
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "rcf_fit"} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
puts "metal_eco: [llength $partitions] partitions"

proc over_partition {x y} {
  foreach box $::partitions {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# Metal boxes and cut figures of a generated via
proc via_figures {via} {
  set figures [dict create cuts 0]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "CUT"} {
      dict incr figures cuts
    } elseif {$layer eq [$via getBottomLayer]} {
      dict set figures bottom [list [$box getDX] [$box getDY]]
    } else {
      dict set figures top [list [$box getDX] [$box getDY]]
    }
  }
  return $figures
}

# The full array for the crossing of a generated via
# Cuts keep the via's own size. Their spacing is the deck's cut spacing
# rounded up to the via's grid, and they keep the layers' enclosure inside
# the crossing, whose metal stays exactly as it was: the bottom and top
# boxes of the new via equal the old ones.
proc full_via {via cut_space enclosure} {
  set params [$via getViaParams]
  set figures [via_figures $via]
  lassign [dict get $figures bottom] bottom_x bottom_y
  lassign [dict get $figures top] top_x top_y
  set width [expr {min($bottom_x, $top_x)}]
  set height [expr {min($bottom_y, $top_y)}]
  set cut_x [$params getXCutSize]
  set cut_y [$params getYCutSize]
  set space_x $cut_space
  set space_y $cut_space
  set columns [expr {($width - 2 * $enclosure + $space_x) / ($cut_x + $space_x)}]
  set rows [expr {($height - 2 * $enclosure + $space_y) / ($cut_y + $space_y)}]
  if {$columns * $rows <= [dict get $figures cuts]} {
    return ""
  }
  set span_x [expr {$columns * $cut_x + ($columns - 1) * $space_x}]
  set span_y [expr {$rows * $cut_y + ($rows - 1) * $space_y}]
  foreach value [list [expr {$bottom_x - $span_x}] [expr {$bottom_y - $span_y}] \
                   [expr {$top_x - $span_x}] [expr {$top_y - $span_y}]] {
    if {$value % 2 != 0} {
      return ""
    }
  }
  set name [format "%s_full_%d_%d_%d_%d" [$via getName] $rows $columns $space_x $space_y]
  set block [ord::get_db_block]
  set new [$block findVia $name]
  if {$new ne "NULL"} {
    return $new
  }
  set new [odb::dbVia_create $block $name]
  if {[$via getViaGenerateRule] ne "NULL"} {
    $new setViaGenerateRule [$via getViaGenerateRule]
  }
  set new_params [odb::dbViaParams]
  $new_params setBottomLayer [$params getBottomLayer]
  $new_params setCutLayer [$params getCutLayer]
  $new_params setTopLayer [$params getTopLayer]
  $new_params setXCutSize $cut_x
  $new_params setYCutSize $cut_y
  $new_params setXCutSpacing $space_x
  $new_params setYCutSpacing $space_y
  $new_params setXBottomEnclosure [expr {($bottom_x - $span_x) / 2}]
  $new_params setYBottomEnclosure [expr {($bottom_y - $span_y) / 2}]
  $new_params setXTopEnclosure [expr {($top_x - $span_x) / 2}]
  $new_params setYTopEnclosure [expr {($top_y - $span_y) / 2}]
  $new_params setNumCutRows $rows
  $new_params setNumCutCols $columns
  $new setViaParams $new_params
  set check [via_figures $new]
  if {[dict get $check bottom] ne [dict get $figures bottom] || [dict get $check top] ne [dict get $figures top]} {
    error "metal_eco: $name changes the metal of [$via getName]"
  }
  return $new
}

# Plan the full arrays
# Every supply via of the chosen cut layers whose crossing holds more cuts
# than it has is replaced by the full array, over the partitions and over
# the top's own cells alike.
set cut_layers [flow_setting METAL_ECO_CUT_LAYERS]
set cut_space [expr {round([flow_setting METAL_ECO_CUT_SPACE] * $dbu)}]
set enclosure [expr {round([flow_setting METAL_ECO_ENCLOSURE] * $dbu)}]
set replacements [dict create]
set planned {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || ![$via hasParams] || [[[$via getViaParams] getCutLayer] getName] ni $cut_layers} {
        continue
      }
      if {![dict exists $replacements [$via getName]]} {
        dict set replacements [$via getName] [full_via $via $cut_space $enclosure]
      }
      set new [dict get $replacements [$via getName]]
      if {$new ne ""} {
        lappend planned [list $box $swire $via $new]
      }
    }
  }
}
dict for {name new} $replacements {
  if {$new eq ""} {
    puts "metal_eco: $name is full already"
  } else {
    puts "metal_eco: $name becomes [$new getName]"
  }
}

# Signal cuts near the new cuts
# The new arrays keep the metal of the old ones, so only a signal via of the
# same cut layer can come too close, within the cut spacing.
set new_cuts {}
foreach entry $planned {
  lassign $entry box swire via new
  lassign [$box getViaXY] x y
  foreach part [$new getBoxes] {
    if {[[$part getTechLayer] getType] eq "CUT"} {
      lappend new_cuts [list [[$part getTechLayer] getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
        [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
    }
  }
}
set cut_index [index_shapes $new_cuts]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set reroute {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set cuts {}
  $walker begin [$net getWire]
  while {[$walker next $shape]} {
    if {![$shape isVia]} {
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    lassign [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]] x y
    foreach part [$via getBoxes] {
      set layer [$part getTechLayer]
      if {[$layer getType] eq "CUT" && [$layer getName] in $cut_layers} {
        lappend cuts [list [$layer getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
          [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
      }
    }
  }
  if {[llength $cuts] && [shapes_hit $cut_index $cuts]} {
    lappend reroute $net
  }
}
puts "metal_eco: [llength $planned] arrays to fill, [llength $new_cuts] cuts, [llength $reroute] signal nets near them"

# Replace the arrays
set counts [dict create]
foreach entry $planned {
  lassign $entry box swire via new
  lassign [$box getViaXY] x y
  set type [$box getWireShapeType]
  set where [expr {[over_partition $x $y] ? "partitions" : "top"}]
  set key [list [$via getName] [$new getName] $where]
  dict incr counts $key
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $new $x $y $type
}

# Route again the nets that the new cuts reach
if {[llength $reroute] > 0} {
  remove_fillers
  global_route -start_incremental
  foreach net $reroute {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  set drc [route_in_detail $stage]
  puts "metal_eco: $drc router DRC violations after the reroute"
  fill_rows [flow_setting VT_TAGS]
}

# Check the layout and extract it
check_placement -verbose
set antennas [check_antennas -report_file [file join $report_dir ${stage}_antennas.rpt]]
set drc [check_routed_drc $stage]
save_stage $stage
extract_parasitics -ext_model_file [flow_setting RCX_RULES]
write_spef [file join $level_dir $stage.spef]
foreach corner $corners {
  read_spef -corner $corner [file join $level_dir $stage.spef]
}

# Time it as the start was timed
write_timing_report $stage
write_stage_report $stage
write_corner_report $stage $corners clk
write_macro_arrivals $stage $corners clk
write_corner_paths $stage $corners
write_route_report $stage 0 $drc $antennas

# Record what changed
set added 0
set removed 0
set resized 0
set moved 0
set seen [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set seen $name 1
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  set box [$inst getBBox]
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$x != [$box xMin] || $y != [$box yMin] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
foreach name [dict keys $start_cells] {
  if {![dict exists $seen $name]} {
    incr removed
  }
}
set path [file join $report_dir ${stage}_changes.rpt]
set file [open $path w]
puts $file "# metal_eco: supply via arrays filled on $start_stage"
foreach key [lsort [dict keys $counts]] {
  lassign $key old new where
  set old_cuts [dict get [via_figures [$block findVia $old]] cuts]
  set new_cuts [dict get [via_figures [$block findVia $new]] cuts]
  puts $file [format "%-28s %d, %d to %d cuts, %s" "arrays over the $where" [dict get $counts $key] \
    $old_cuts $new_cuts $old]
}
puts $file [format "%-28s %d" "nets rerouted" [llength $reroute]]
foreach net $reroute {
  puts $file "rerouted [$net getName]"
}
puts $file [format "%-28s %d" "cells added" $added]
puts $file [format "%-28s %d" "cells removed" $removed]
puts $file [format "%-28s %d" "cells resized" $resized]
puts $file [format "%-28s %d" "cells moved" $moved]
close $file
puts [exec cat $path]
if {$added + $removed + $resized + $moved > 0} {
  puts stderr "metal_eco: the layout's cells changed"
  exit 1
}
