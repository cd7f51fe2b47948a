# Flat static drop of the die

foreach name {TECH_LEF CELL_LEFS SRAM_LEFS ECO_FAST_LEF BLOCK_LEF TOP_DEF BLOCK_DEF
              TOP_POWER BLOCK_POWER SOURCES FLAT_IR_DIR SUPPLY_VOLTS} {
  if {![info exists ::env($name)]} {
    puts stderr "flat_ir: $name is not set"
    exit 1
  }
}
set out_dir $::env(FLAT_IR_DIR)
file mkdir $out_dir
set lefs [concat [list $::env(TECH_LEF)] $::env(CELL_LEFS) [list $::env(ECO_FAST_LEF)] $::env(SRAM_LEFS)]

# Read the top with the partitions as macros
foreach lef $lefs {
  read_lef $lef
}
read_lef $::env(BLOCK_LEF)
read_def $::env(TOP_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the partition into a database of its own
set part_db [odb::dbDatabase_create]
foreach lef $lefs {
  odb::read_lef $part_db $lef
}
odb::read_def [$part_db getTech] $::env(BLOCK_DEF)
set part [[$part_db getChip] getBlock]
puts "flat_ir: partition [$part getName] with [llength [$part getInsts]] instances"

# Read the per-instance power of each level's sign-off run
# The file is the sign-off command's static-drop script, whose watts list
# names every instance of the level.
proc read_watts {path} {
  set watts [dict create]
  set found 0
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[regexp {^set ::so::watts \[list (.*)\]$} $line -> body]} {
      set watts [dict create {*}$body]
      set found 1
    }
  }
  close $stream
  if {!$found} {
    puts stderr "flat_ir: no instance power in $path"
    exit 1
  }
  return $watts
}
set top_watts [read_watts $::env(TOP_POWER)]
set block_watts [read_watts $::env(BLOCK_POWER)]
puts "flat_ir: [dict size $top_watts] top and [dict size $block_watts] partition power figures"

# Find the partition instances
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [$part getName]} {
    lappend partitions $inst
  }
}
if {[llength $partitions] == 0} {
  puts stderr "flat_ir: no instance of [$part getName] in the top"
  exit 1
}

# Copy each partition's cells into the top, placed through its transform
set inst_watts [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[lsearch -exact $partitions $inst] < 0 && [dict exists $top_watts $name]} {
    dict set inst_watts $name [dict get $top_watts $name]
  }
}
foreach partition $partitions {
  set prefix [$partition getName]
  set outer [$partition getTransform]
  set copied 0
  foreach child [$part getInsts] {
    set master [$db findMaster [[$child getMaster] getName]]
    if {$master eq "NULL"} {
      puts stderr "flat_ir: no master [[$child getMaster] getName] in the top's libraries"
      exit 1
    }
    set name "$prefix/[$child getName]"
    set flat [odb::dbInst_create $block $master $name]
    set transform [$child getTransform]
    odb::dbTransform_concat $transform $outer
    $flat setTransform $transform
    $flat setPlacementStatus FIRM
    set child_name [string map {\\ {}} [$child getName]]
    if {[dict exists $block_watts $child_name]} {
      dict set inst_watts [string map {\\ {}} $name] [dict get $block_watts $child_name]
    }
    incr copied
  }

  # Copy the partition's supply wires and vias
  foreach net_name {VDD VSS} {
    set child_net [$part findNet $net_name]
    set top_net [$block findNet $net_name]
    set wire [odb::dbSWire_create $top_net ROUTED]
    foreach child_wire [$child_net getSWires] {
      foreach box [$child_wire getWires] {
        set shape [$box getWireShapeType]
        if {[$box isVia]} {
          set point [odb::new_Point {*}[$box getViaXY]]
          odb::dbTransform_apply $outer $point
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set child_via [$box getBlockVia]
            set via [$block findVia [$child_via getName]]
            if {$via eq "NULL"} {
              set via [odb::dbVia_copy $block $child_via]
            }
          }
          odb::dbSBox_create $wire $via [$point getX] [$point getY] $shape
        } else {
          set low [odb::new_Point [$box xMin] [$box yMin]]
          set high [odb::new_Point [$box xMax] [$box yMax]]
          odb::dbTransform_apply $outer $low
          odb::dbTransform_apply $outer $high
          set xs [lsort -integer [list [$low getX] [$high getX]]]
          set ys [lsort -integer [list [$low getY] [$high getY]]]
          odb::dbSBox_create $wire [$box getTechLayer] [lindex $xs 0] [lindex $ys 0] \
            [lindex $xs 1] [lindex $ys 1] $shape
        }
      }
    }
  }
  puts "flat_ir: $prefix copied, $copied instances"
  odb::dbInst_destroy $partition
}

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Set the sheet resistance per square and the via resistance per cut
# These are the ASAP7 figures that the sign-off command's own static-drop
# run applies, so that both runs solve the same wires.
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
          M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# Give every instance its power
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $inst_watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $inst_watts $name]
  }
}
set total 0.0
dict for {name value} $inst_watts {
  set total [expr {$total + $value}]
}
puts [format "flat_ir: %d instances with power, %.1f mW" [dict size $inst_watts] [expr {$total * 1000.0}]]

# Feed each rail at its bump points only
# The points are the sign-off configuration's, each a 2 um square on M9.
source $::env(SOURCES)
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $::env(SUPPLY_VOLTS) : 0.0}]
  set strap [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $strap [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net flat_ir_source_$net_name]
  }
  set pin [odb::dbBPin_create $port]
  foreach point [dict get $bump_points $net_name] {
    lassign $point layer x y
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set half [ord::microns_to_dbu 1.0]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
  puts "flat_ir: $net_name fed at [llength [dict get $bump_points $net_name]] points"
}

# Solve each rail and dump its drop per layer
# The drop maps come from the viewer's heat map, so this script runs with the
# viewer started off-screen. Bins are half a micron, so that a bin holds the
# nodes of one strap crossing.
foreach net_name {VDD VSS} {
  gui::set_heatmap IRDrop Net $net_name
  analyze_power_grid -net $net_name -voltage_file [file join $out_dir $net_name.voltage.csv]
  gui::set_heatmap IRDrop GridX 0.5
  gui::set_heatmap IRDrop GridY 0.5
  foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    gui::set_heatmap IRDrop Layer $layer
    gui::set_heatmap IRDrop rebuild
    gui::dump_heatmap IRDrop [file join $out_dir ${net_name}_$layer.csv]
  }
}
puts "flat_ir: done"
