# Strap, via and clock buffer edits

# Shapes of one net's grid, in database units
# Each strap is {centre low high width}: the centre across the strap and its
# ends along it.
proc grid_straps {net_name layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      if {$vertical} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] [$box getDX]]
      } else {
        lappend straps [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax] [$box getDY]]
      }
    }
  }
  return $straps
}

proc grid_rails {net_name layer_name} {
  set block [ord::get_db_block]
  set rails {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax] [$box getDY]]
      }
    }
  }
  return $rails
}

# Offset of the core straps on their pitch
# Macro grids use a finer pitch of their own, so the offset that most
# straps share is the core grid's.
proc grid_offset {straps pitch} {
  set counts [dict create]
  foreach strap $straps {
    dict incr counts [expr {[lindex $strap 0] % $pitch}]
  }
  set best ""
  dict for {offset count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $offset
    }
  }
  if {$best eq ""} {
    error "straps: no strap to take the grid offset from"
  }
  return $best
}

# The most common core strap width
proc grid_width {straps} {
  set counts [dict create]
  foreach strap $straps {
    dict incr counts [lindex $strap 3]
  }
  set best ""
  dict for {width count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $width
    }
  }
  return $best
}

# Boxes that new shapes on a layer must keep clear of
# Macros and partitions are kept out with their halo, pins and the layer's
# own supply shapes with the layer's wide spacing.
proc layer_keepouts {layer_name halo} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set space [expr {2 * [$layer getPitch]}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
      }
    }
  }
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          foreach part [$box getViaBoxes] {
            if {[$part getTechLayer] eq $layer} {
              lappend boxes [list [expr {[$part xMin] - $space}] [expr {[$part yMin] - $space}] \
                [expr {[$part xMax] + $space}] [expr {[$part yMax] + $space}]]
            }
          }
        } elseif {[$box getTechLayer] eq $layer} {
          lappend boxes [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
            [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
        }
      }
    }
  }
  return $boxes
}

# Cut a span along a strap where it meets a keep-out
proc free_spans {vertical centre width low high keepouts} {
  set spans [list [list $low $high]]
  set half [expr {$width / 2}]
  foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    if {$vertical} {
      if {$centre + $half <= $x1 || $centre - $half >= $x2} {
        continue
      }
      set cut_low $y1
      set cut_high $y2
    } else {
      if {$centre + $half <= $y1 || $centre - $half >= $y2} {
        continue
      }
      set cut_low $x1
      set cut_high $x2
    }
    set kept {}
    foreach span $spans {
      lassign $span a b
      if {$cut_high <= $a || $cut_low >= $b} {
        lappend kept $span
        continue
      }
      if {$cut_low > $a} {
        lappend kept [list $a $cut_low]
      }
      if {$cut_high < $b} {
        lappend kept [list $cut_high $b]
      }
    }
    set spans $kept
  }
  return $spans
}

# Join overlapping spans of one strap
proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span a b
    if {[llength $merged] > 0 && $a <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $b)}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

# Plan the midway straps of one layer in the hot windows
# Each net's new straps stand half a pitch from its own core straps, so
# that the VDD and VSS pair keeps its order and spacing. Returns
# {net centre low high width} for each segment of at least min_length.
proc plan_midway_straps {layer_name pitch windows keepouts min_length} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set vertical [expr {[[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "VERTICAL"}]
  set core [$block getCoreArea]
  set pitch [expr {round($pitch * $dbu)}]
  set planned {}
  foreach net_name {VDD VSS} {
    set straps [grid_straps $net_name $layer_name]
    set offset [expr {([grid_offset $straps $pitch] + $pitch / 2) % $pitch}]
    set width [grid_width $straps]
    set spans [dict create]
    foreach window $windows {
      lassign $window rail x1 y1 x2 y2
      set x1 [expr {max(round($x1 * $dbu), [$core xMin])}]
      set y1 [expr {max(round($y1 * $dbu), [$core yMin])}]
      set x2 [expr {min(round($x2 * $dbu), [$core xMax])}]
      set y2 [expr {min(round($y2 * $dbu), [$core yMax])}]
      if {$vertical} {
        lassign [list $x1 $x2 $y1 $y2] across_low across_high low high
      } else {
        lassign [list $y1 $y2 $x1 $x2] across_low across_high low high
      }
      set first [expr {int(ceil(double($across_low - $offset) / $pitch))}]
      for {set k $first} {$offset + $k * $pitch + $width / 2 <= $across_high} {incr k} {
        set centre [expr {$offset + $k * $pitch}]
        if {$centre - $width / 2 < $across_low} {
          continue
        }
        foreach span [free_spans $vertical $centre $width $low $high $keepouts] {
          dict lappend spans $centre $span
        }
      }
    }
    dict for {centre list} $spans {
      foreach span [merge_spans $list] {
        lassign $span low high
        if {$high - $low >= round($min_length * $dbu)} {
          lappend planned [list $net_name $centre $low $high $width]
        }
      }
    }
  }
  return $planned
}

# Shapes added by this ECO, for the clash search: {layer x1 y1 x2 y2}
set ::eco_shapes {}
set ::eco_swires [dict create]

proc eco_swire {net_name} {
  if {![dict exists $::eco_swires $net_name]} {
    set net [[ord::get_db_block] findNet $net_name]
    dict set ::eco_swires $net_name [odb::dbSWire_create $net ROUTED]
  }
  return [dict get $::eco_swires $net_name]
}

proc add_strap {layer_name net_name centre low high width} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half [expr {$width / 2}]
  if {[$layer getDirection] eq "VERTICAL"} {
    set box [list [expr {$centre - $half}] $low [expr {$centre - $half + $width}] $high]
  } else {
    set box [list $low [expr {$centre - $half}] $high [expr {$centre - $half + $width}]]
  }
  odb::dbSBox_create [eco_swire $net_name] $layer {*}$box STRIPE
  lappend ::eco_shapes [list $layer_name {*}$box]
}

proc add_via {net_name via x y} {
  set box [odb::dbSBox_create [eco_swire $net_name] $via $x $y STRIPE]
  foreach part [$box getViaBoxes] {
    lappend ::eco_shapes [list [[$part getTechLayer] getName] [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
  }
}

proc add_patch {net_name layer_name box type} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbSBox_create [eco_swire $net_name] $layer {*}$box $type
  lappend ::eco_shapes [list $layer_name {*}$box]
}

# The via that the grid uses most between two layers
# With strap widths given, only vias whose metal on each layer is no wider
# than that layer's strap count: a grid may hold larger vias between wider
# shapes (a partition's pins), whose metal would stick out of a new strap.
proc grid_via {net_name lower upper {lower_width {}} {upper_width {}}} {
  set counts [dict create]
  set vias [dict create]
  set too_wide 0
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne $lower || [[$via getTopLayer] getName] ne $upper} {
        continue
      }
      if {![via_fits $via [list $lower $lower_width $upper $upper_width]]} {
        incr too_wide
        continue
      }
      dict incr counts [$via getName]
      dict set vias [$via getName] $via
    }
  }
  set best ""
  dict for {name count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $name
    }
  }
  if {$best eq ""} {
    error "straps: $net_name has no via from $lower to $upper that fits straps $lower_width and $upper_width units wide ($too_wide wider)"
  }
  return [dict get $vias $best]
}

# Whether a via's metal on each named layer is no wider than the width given
# (database units)
proc via_fits {via widths} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || ![dict exists $widths [$layer getName]]} {
      continue
    }
    set width [dict get $widths [$layer getName]]
    if {$width eq ""} {
      continue
    }
    if {min([$box getDX], [$box getDY]) > $width} {
      return 0
    }
  }
  return 1
}

# Shapes of one rail-to-strap via stack of the grid
# The stack under an existing strap of the same width is copied whole, with
# the patches that the grid added beside its vias, relative to the crossing.
proc rail_stack {net_name rail_layer strap_layer width} {
  set block [ord::get_db_block]
  set strap_object [[ord::get_db_tech] findLayer $strap_layer]
  set centres {}
  foreach strap [grid_straps $net_name $strap_layer] {
    if {[lindex $strap 3] == $width} {
      lappend centres [lindex $strap 0]
    }
  }
  set shapes [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && ([$box getDX] > 1000 || [$box getDY] > 1000)} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x in $centres} {
        dict lappend shapes "$x $y" $box
      }
    }
  }
  # Take the most common set of shapes at a crossing
  set counts [dict create]
  set sample [dict create]
  dict for {point boxes} $shapes {
    set key {}
    foreach box $boxes {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        lappend key [list via [$via getName]]
      } else {
        lappend key [list [[$box getTechLayer] getName] [$box getDX] [$box getDY] [$box getWireShapeType]]
      }
    }
    set key [lsort $key]
    if {[llength [lsearch -all -index 0 $key via]] < 2} {
      continue
    }
    dict incr counts $key
    dict set sample $key [list $point $boxes]
  }
  set best ""
  dict for {key count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $key
    }
  }
  if {$best eq ""} {
    error "straps: no via stack from $rail_layer to $strap_layer on $net_name"
  }
  lassign [dict get $sample $best] point boxes
  lassign $point x0 y0
  set stack {}
  foreach box $boxes {
    if {[$box isVia]} {
      lappend stack [list via [$box getBlockVia]]
    } else {
      lappend stack [list patch [[$box getTechLayer] getName] [$box getWireShapeType] \
        [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
    }
  }
  return $stack
}

proc add_stack {net_name stack x y} {
  foreach part $stack {
    if {[lindex $part 0] eq "via"} {
      add_via $net_name [lindex $part 1] $x $y
    } else {
      lassign $part kind layer_name type dx1 dy1 dx2 dy2
      add_patch $net_name $layer_name [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]] $type
    }
  }
}

# Crossings of new straps with straps of the next layers
# A via goes where a new strap crosses a strap of its own net on the layer
# above or below, old or new, wherever the via fits inside both.
proc crossing_points {vertical_straps horizontal_straps} {
  set points {}
  foreach v $vertical_straps {
    lassign $v x y1 y2 vwidth
    foreach h $horizontal_straps {
      lassign $h y x1 x2 hwidth
      if {$x - $vwidth / 2 >= $x1 && $x + $vwidth / 2 <= $x2 && $y - $hwidth / 2 >= $y1 && $y + $hwidth / 2 <= $y2} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# Spacing that a shape on a layer keeps from others
proc shape_space {layer_name x1 y1 x2 y2} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [expr {min($x2 - $x1, $y2 - $y1)}]
  set length [expr {max($x2 - $x1, $y2 - $y1)}]
  set space [expr {max([$layer getSpacing $width $length], [$layer getSpacing])}]
  if {[$layer getType] eq "CUT"} {
    set space [expr {max($space, 50)}]
  }
  return $space
}

# Shapes {layer x1 y1 x2 y2} in 2 um buckets, each grown by its spacing
proc index_shapes {shapes} {
  set bucket 2000
  set index [dict create]
  foreach shape $shapes {
    lassign $shape layer_name x1 y1 x2 y2
    set space [shape_space $layer_name $x1 $y1 $x2 $y2]
    set box [list [expr {$x1 - $space}] [expr {$y1 - $space}] [expr {$x2 + $space}] [expr {$y2 + $space}]]
    for {set i [expr {[lindex $box 0] / $bucket}]} {$i <= [lindex $box 2] / $bucket} {incr i} {
      for {set j [expr {[lindex $box 1] / $bucket}]} {$j <= [lindex $box 3] / $bucket} {incr j} {
        dict lappend index "$layer_name $i $j" $box
      }
    }
  }
  return $index
}

proc shapes_hit {index shapes} {
  set bucket 2000
  foreach shape $shapes {
    lassign $shape layer_name x1 y1 x2 y2
    for {set i [expr {$x1 / $bucket}]} {$i <= $x2 / $bucket} {incr i} {
      for {set j [expr {$y1 / $bucket}]} {$j <= $y2 / $bucket} {incr j} {
        if {![dict exists $index "$layer_name $i $j"]} {
          continue
        }
        foreach box [dict get $index "$layer_name $i $j"] {
          lassign $box a b c d
          if {$x1 < $c && $a < $x2 && $y1 < $d && $b < $y2} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# Shapes of one layer, grown by two pitches, as keep-outs for new straps
proc layer_boxes {shapes layer_name} {
  set space [expr {2 * [[[ord::get_db_tech] findLayer $layer_name] getPitch]}]
  set boxes {}
  foreach shape $shapes {
    lassign $shape name x1 y1 x2 y2
    if {$name eq $layer_name} {
      lappend boxes [list [expr {$x1 - $space}] [expr {$y1 - $space}] [expr {$x2 + $space}] [expr {$y2 + $space}]]
    }
  }
  return $boxes
}

# Wires and vias of some nets, as {layer x1 y1 x2 y2}
# A via counts on its bottom and top layers with its whole box.
set ::eco_shape [odb::dbShape]
set ::eco_walker [odb::dbWireShapeItr]

proc net_shapes {nets} {
  set shapes {}
  set shape $::eco_shape
  set walker $::eco_walker
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list [[$via getBottomLayer] getName] {*}$box] [list [[$via getTopLayer] getName] {*}$box]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] {*}$box]
      }
    }
  }
  return $shapes
}

# Signal nets on the paths within some slack
# Setup paths are taken at the slow corner and hold paths at the fast one,
# in ps. Clock nets are left out.
proc critical_nets {corners setup_slack hold_slack} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach {flag corner limit} [list max [lindex $corners 0] $setup_slack min [lindex $corners end] $hold_slack] {
    foreach end [find_timing_paths -path_delay $flag -corner $corner -slack_max $limit \
                   -group_path_count 100000 -endpoint_path_count 1] {
      foreach pin [[$end path] pins] {
        foreach net [get_nets -quiet -of_objects $pin] {
          dict set names [get_full_name $net] 1
        }
      }
    }
  }
  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Shapes of a via or via stack placed at a point
proc stack_shapes {parts x y} {
  set shapes {}
  foreach part $parts {
    if {[lindex $part 0] eq "via"} {
      foreach box [[lindex $part 1] getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } else {
      lassign $part kind layer_name type dx1 dy1 dx2 dy2
      lappend shapes [list $layer_name [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
  return $shapes
}

# Does a strap {centre low high width} on a layer hold a point
proc strap_holds {layer_name strap x y} {
  lassign $strap centre low high width
  if {[[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "VERTICAL"} {
    return [expr {abs($x - $centre) <= $width / 2 && $y >= $low && $y <= $high}]
  }
  return [expr {abs($y - $centre) <= $width / 2 && $x >= $low && $x <= $high}]
}

# Keep the new straps that vias tie to the old grid
# Returns the kept straps, the kept vias and the count of dropped straps.
proc tied_straps {new_straps vias} {
  set group [dict create]
  set tied [dict create]
  dict for {net_name layers} $new_straps {
    dict for {layer_name straps} $layers {
      for {set i 0} {$i < [llength $straps]} {incr i} {
        dict set group "$net_name $layer_name $i" "$net_name $layer_name $i"
      }
    }
  }
  set ends {}
  foreach via $vias {
    lassign $via net_name lower upper x y
    set found {}
    foreach layer_name [list $lower $upper] {
      set hit ""
      if {[dict exists $new_straps $net_name $layer_name]} {
        set index 0
        foreach strap [dict get $new_straps $net_name $layer_name] {
          if {[strap_holds $layer_name $strap $x $y]} {
            set hit "$net_name $layer_name $index"
            break
          }
          incr index
        }
      }
      lappend found $hit
    }
    lappend ends $found
    lassign $found a b
    if {$a ne "" && $b ne ""} {
      dict set group [find_root $group $a] [find_root $group $b]
    }
  }
  foreach found $ends {
    lassign $found a b
    if {$a eq "" && $b ne ""} {
      dict set tied [find_root $group $b] 1
    } elseif {$b eq "" && $a ne ""} {
      dict set tied [find_root $group $a] 1
    }
  }
  set kept_straps [dict create]
  set dropped 0
  set gone [dict create]
  dict for {net_name layers} $new_straps {
    dict for {layer_name straps} $layers {
      dict set kept_straps $net_name $layer_name {}
      set index 0
      foreach strap $straps {
        set key "$net_name $layer_name $index"
        if {[dict exists $tied [find_root $group $key]]} {
          dict with kept_straps {
            dict lappend $net_name $layer_name $strap
          }
        } else {
          dict set gone $key 1
          incr dropped
        }
        incr index
      }
    }
  }
  set kept_vias {}
  foreach via $vias found $ends {
    lassign $found a b
    if {($a ne "" && [dict exists $gone $a]) || ($b ne "" && [dict exists $gone $b])} {
      continue
    }
    lappend kept_vias $via
  }
  return [list $kept_straps $kept_vias $dropped]
}

# Signal nets with a wire or via near the new shapes
# A net is taken where its shape comes within the layer's spacing for the
# new shape's width; the detailed router mends any other conflict itself.
proc clashing_nets {} {
  set index [index_shapes $::eco_shapes]
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    if {[shapes_hit $index [net_shapes [list $net]]]} {
      lappend nets $net
    }
  }
  return $nets
}

proc find_root {groups inst} {
  while {[dict get $groups $inst] ne $inst} {
    set inst [dict get $groups $inst]
  }
  return $inst
}

# Leaf clock buffers that stand close together in the hot windows
# A leaf buffer drives a clock net that reaches a sink (register, clock gate
# or macro) rather than further clock buffers. Buffers whose boxes lie
# within the given distance of each other form one cluster.
proc clock_clusters {windows distance} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {round($distance * $dbu)}]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      set name [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal]} {
        if {[regexp {^(BUF|INV|HB)} $name]} {
          set driver [$iterm getInst]
        }
      } elseif {![regexp {^(BUF|INV|HB)} $name]} {
        incr sinks
      }
    }
    if {$driver eq "" || $sinks == 0 || [$driver isDoNotTouch] || [$driver getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach window $windows {
      lassign $window rail x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        lappend leaves $driver
        break
      }
    }
  }
  set leaves [lsort -unique $leaves]

  # Group by distance
  set group [dict create]
  foreach inst $leaves {
    dict set group $inst $inst
  }
  foreach a $leaves {
    foreach b $leaves {
      if {$a eq $b} {
        continue
      }
      set p [$a getBBox]
      set q [$b getBBox]
      set dx [expr {max(0, max([$p xMin], [$q xMin]) - min([$p xMax], [$q xMax]))}]
      set dy [expr {max(0, max([$p yMin], [$q yMin]) - min([$p yMax], [$q yMax]))}]
      if {$dx <= $reach && $dy <= $reach} {
        dict set group [find_root $group $a] [find_root $group $b]
      }
    }
  }
  set clusters [dict create]
  foreach inst $leaves {
    dict lappend clusters [find_root $group $inst] $inst
  }
  set found {}
  dict for {root members} $clusters {
    if {[llength $members] > 1} {
      lappend found $members
    }
  }
  return $found
}

# A free place near a cell, at least some sites away along its row
# The search takes the cell's own row first and then the two rows on
# either side, away from the cluster first, over cells, taps and placement
# blockages. Returns {x y orientation}, or an empty list where no gap is
# found within the reach.
proc free_place {inst direction sites reach} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set offset [expr {([$box yMin] - $y) / $height}]
    if {([$box yMin] - $y) % $height == 0 && abs($offset) <= 2 && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
      dict set rows $offset $row
    }
  }
  set taken {}
  foreach other [concat [$block getInsts] [$block getBlockages]] {
    if {$other eq $inst} {
      continue
    }
    set box [$other getBBox]
    if {[$box yMax] > $y - 2 * $height && [$box yMin] < $y + 3 * $height} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  for {set shift $sites} {$shift * $site_width <= $reach} {incr shift} {
    foreach offset {0 -1 1 -2 2} {
      if {![dict exists $rows $offset]} {
        continue
      }
      set row [dict get $rows $offset]
      set row_box [$row getBBox]
      set new_y [$row_box yMin]
      foreach sense [list $direction [expr {-$direction}]] {
        set new_x [expr {$x + $sense * $shift * $site_width}]
        if {$new_x < [$row_box xMin] || $new_x + $width > [$row_box xMax]} {
          continue
        }
        set clear 1
        foreach box $taken {
          lassign $box x1 y1 x2 y2
          if {$new_x < $x2 && $x1 < $new_x + $width && $new_y < $y2 && $y1 < $new_y + $height} {
            set clear 0
            break
          }
        }
        if {$clear} {
          return [list $new_x $new_y [$row getOrient]]
        }
      }
    }
  }
  return {}
}

# Move the buffers of a cluster apart
# The buffers west of the cluster's middle move west and the others east,
# each to the nearest gap at least the given number of sites away. Returns
# the buffers that moved.
proc spread_cluster {members sites reach} {
  set xs [lmap inst $members {lindex [$inst getLocation] 0}]
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set moved {}
  foreach inst $members {
    set direction [expr {[lindex [$inst getLocation] 0] < $middle ? -1 : 1}]
    set place [free_place $inst $direction $sites $reach]
    if {[llength $place] == 3} {
      lassign $place x y orientation
      $inst setOrient $orientation
      $inst setLocation $x $y
      lappend moved $inst
    }
  }
  return $moved
}

# Detailed placement of the changed cells alone
# Every other cell is LOCKED for the run and gets its own status back after.
proc place_changed {changed} {
  set block [ord::get_db_block]
  set kept [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getName] in $changed} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      dict set kept [$inst getName] $status
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $kept {
    [$block findInst $name] setPlacementStatus $status
  }
}
