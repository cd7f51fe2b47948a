# Grid survey over the partitions

source [file join $::env(FLOW_ROOT) common kit.tcl]
set stage [flow_setting SURVEY_STAGE]
read_kit_lefs
read_db [file join $level_dir $stage.odb]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Partition outlines
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "rcf_fit"} {
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $partitions] == 0} {
  puts stderr "grid_survey: no partition in $stage"
  exit 1
}

proc inside {box x1 y1 x2 y2} {
  lassign $box name a b c d
  return [expr {$x1 >= $a && $x2 <= $c && $y1 >= $b && $y2 <= $d}]
}

proc clipped_area {box x1 y1 x2 y2} {
  lassign $box name a b c d
  set dx [expr {min($x2, $c) - max($x1, $a)}]
  set dy [expr {min($y2, $d) - max($y1, $b)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Supply straps and via arrays over each partition
# An array counts where its box lies inside the partition's outline.
set strap_area [dict create]
set arrays [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      foreach partition $partitions {
        set name [lindex $partition 0]
        if {[$box isVia]} {
          if {![inside $partition $x1 $y1 $x2 $y2]} {
            continue
          }
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            continue
          }
          set cuts 0
          foreach part [$via getBoxes] {
            if {[[$part getTechLayer] getType] eq "CUT"} {
              incr cuts
            }
          }
          set key [list $name $net_name [[$via getBottomLayer] getName] [$via getName] $cuts]
          dict incr arrays $key
        } else {
          set area [clipped_area $partition $x1 $y1 $x2 $y2]
          if {$area > 0} {
            dict set strap_area $name $net_name [[$box getTechLayer] getName] \
              [expr {[dict exists $strap_area $name $net_name [[$box getTechLayer] getName]] ?
                     [dict get $strap_area $name $net_name [[$box getTechLayer] getName]] + $area : $area}]
          }
        }
      }
    }
  }
}

# Signal wires of the top over each partition
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set signal_area [dict create]
set signal_nets [dict create]
set signal_total 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $walker begin [$net getWire]
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer_name [[$shape getTechLayer] getName]
    incr signal_total
    foreach partition $partitions {
      set area [clipped_area $partition [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$area > 0} {
        set name [lindex $partition 0]
        dict set signal_area $name $layer_name \
          [expr {[dict exists $signal_area $name $layer_name] ? [dict get $signal_area $name $layer_name] + $area : $area}]
        dict set signal_nets $name $layer_name [$net getName] 1
      }
    }
  }
}

# Gaps between the supply straps of one layer over each partition
# A strap needs the deck's wide-metal spacing from a long edge of its
# neighbours on both sides, so a gap holds a new strap only where it is
# wider than twice that spacing and the layer's minimum long-strap width.
proc strap_gaps {layer_name partition} {
  lassign $partition name a b c d
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne "STRIPE"} {
          continue
        }
        if {[clipped_area $partition [$box xMin] [$box yMin] [$box xMax] [$box yMax]] <= 0} {
          continue
        }
        if {$vertical} {
          lappend spans [list [$box xMin] [$box xMax]]
        } else {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set spans [lsort -integer -index 0 -unique $spans]
  set gaps {}
  set edge ""
  foreach span $spans {
    lassign $span low high
    if {$edge ne "" && $low > $edge} {
      lappend gaps [expr {$low - $edge}]
    }
    set edge [expr {$edge eq "" ? $high : max($edge, $high)}]
  }
  return [list [llength $spans] $gaps]
}

# Write the survey
set wide_space [expr {round([flow_setting SURVEY_WIDE_SPACE] * $dbu)}]
set long_width [expr {round([flow_setting SURVEY_LONG_WIDTH] * $dbu)}]
set path [file join $report_dir ${stage}_grid_survey.rpt]
set file [open $path w]
puts $file "# grid_survey: supply straps, via arrays and signal wires over the partitions of $stage"
puts $file "signal wire segments in the level: $signal_total"
foreach partition $partitions {
  lassign $partition name a b c d
  set area [expr {double($c - $a) * ($d - $b)}]
  puts $file [format "partition %s %.3f %.3f %.3f %.3f" $name [um $a] [um $b] [um $c] [um $d]]
  foreach layer_name {M6 M7 M8 M9} {
    set line [format "  %-4s" $layer_name]
    foreach net_name {VDD VSS} {
      set used [expr {[dict exists $strap_area $name $net_name $layer_name] ? [dict get $strap_area $name $net_name $layer_name] : 0.0}]
      append line [format "  %s %5.1f%%" $net_name [expr {100.0 * $used / $area}]]
    }
    set used [expr {[dict exists $signal_area $name $layer_name] ? [dict get $signal_area $name $layer_name] : 0.0}]
    set nets [expr {[dict exists $signal_nets $name $layer_name] ? [dict size [dict get $signal_nets $name $layer_name]] : 0}]
    append line [format "  signals %6.3f%% (%.2f um2, %d nets)" [expr {100.0 * $used / $area}] \
      [expr {$used / double($dbu) / $dbu}] $nets]
    puts $file $line
  }
  foreach layer_name {M8 M9} {
    lassign [strap_gaps $layer_name $partition] count gaps
    set free 0
    foreach gap $gaps {
      if {$gap >= 2 * $wide_space + $long_width} {
        incr free
      }
    }
    set sizes [lsort -unique [lmap gap $gaps {format %.3f [um $gap]}]]
    puts $file [format "  %-4s %d straps, gaps %s um, %d wide enough for a new strap" $layer_name $count \
      [join $sizes /] $free]
  }
}
set lines {}
dict for {key count} $arrays {
  lassign $key name net_name lower via cuts
  lappend lines [format "array %-7s %s %-3s %-44s %4d cuts  x %d" $name $net_name $lower $via $cuts $count]
}
foreach line [lsort $lines] {
  puts $file $line
}
close $file
puts [exec cat $path]
puts "grid_survey: wrote $path"
