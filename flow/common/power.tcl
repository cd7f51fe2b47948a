# Power grid

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# Rails, M5 and M6 straps, M6 as the block's power pins
proc build_block_grid {} {
  global rail_width m5_width m5_spacing m5_pitch m6_width m6_spacing m6_pitch macro_m5_pitch
  global macro_halo bank_master capture_master
  connect_supplies

  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # A bank is 8.4 um wide, narrower than the core strap pitch, so every
  # macro gets M5 straps of its own over its M4 supply bars.
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $bank_master $capture_master] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_m5_pitch -offset 0.5
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}

  pdngen
}

# Rails and straps up to M9, joined to the partitions' M6 pins
proc build_top_grid {} {
  global rail_width m5_width m5_spacing m5_pitch m6_width m6_spacing m6_pitch macro_m5_pitch
  global m7_width m7_spacing m7_pitch m8_width m8_spacing m8_pitch m9_width m9_spacing m9_pitch
  global part_m7_spacing part_m7_pitch
  global macro_halo partition_master table_master bump_pitch
  connect_supplies

  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 1.0
  # The M8 and M9 pairs straddle the bump rows and columns
  lassign [bump_origin] bump_x bump_y
  add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
    -offset [expr {fmod($bump_y, $m8_pitch) - $m8_width - $m8_spacing / 2.0}]
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
    -offset [expr {fmod($bump_x, $m9_pitch) - $m9_width - $m9_spacing / 2.0}]
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # Default V6 arrays stand 34 nm apart where the deck wants 45, and the
  # default V8 arrays fail the wire check, so both get an explicit cut pitch.
  # A speed grade may fill the V6 arrays at a pitch of its own
  # (RCF_V6_CUT_PITCH, x and y in um), as release 1.1's metal-only ECO did.
  set v6_pitch [flow_setting RCF_V6_CUT_PITCH {0.34 0.08}]
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_pitch
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Dense M7 over the partitions
  # The top routes no signal over a partition, so its M7 there carries power
  # alone, at the widest strap the layer has. One pair straddles the
  # partition's centre line in every orientation.
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master
  set part_master [[ord::get_db] findMaster $partition_master]
  set part_centre [expr {[$part_master getWidth] / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set part_offset [expr {fmod($part_centre - ($m7_width + $part_m7_spacing) / 2.0, $part_m7_pitch)}]
  add_pdn_stripe -grid partitions -layer M7 -width $m7_width -spacing $part_m7_spacing \
    -pitch $part_m7_pitch -offset $part_offset
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $v6_pitch
  add_pdn_connect -grid partitions -layers {M7 M8}

  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $table_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_m5_pitch -offset 0.5
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}

  pdngen
  remove_stacked_vias V6
}

# Remove vias that overlap a larger via of their net
# Where an M8 strap straddles a partition's edge, the partitions' grid
# stretches its M7 straps into the channel to land the V7 array, and its
# M6-to-M7 rule then adds narrow arrays beside the core grid's own at the
# channel's M6 straps. Their cuts stand too close to the full array's.
proc remove_stacked_vias {cut_layer} {
  set block [ord::get_db_block]
  set removed 0
  foreach net_name {VDD VSS} {
    set vias {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne [regsub {^V} $cut_layer M]} {
          continue
        }
        lappend vias [list $box [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]]
      }
    }
    # Keep the larger arrays first, in 2 um buckets
    set vias [lsort -integer -decreasing -index 1 $vias]
    set step 2000
    set kept [dict create]
    foreach entry $vias {
      lassign $entry box area
      set column [expr {[$box xMin] / $step}]
      set row [expr {[$box yMin] / $step}]
      set overlaps 0
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
          if {![dict exists $kept $key]} {
            continue
          }
          foreach other [dict get $kept $key] {
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
                && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
              set overlaps 1
            }
          }
        }
      }
      if {$overlaps} {
        odb::dbSBox_destroy $box
        incr removed
      } else {
        dict lappend kept [list $column $row] $box
      }
    }
  }
  puts "power: removed $removed $cut_layer arrays that overlapped a larger one"
}

# Centre the bump array on the die
proc bump_origin {} {
  global bump_pitch
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set columns [expr {int(floor($width / $bump_pitch))}]
  set rows [expr {int(floor($height / $bump_pitch))}]
  return [list [expr {($width - ($columns - 1) * $bump_pitch) / 2.0}] \
    [expr {($height - ($rows - 1) * $bump_pitch) / 2.0}] $columns $rows]
}

# Record the bump array as supply sources
# Bumps stand on a square grid in a checkerboard of VDD and VSS. A bump's pad
# lands on every M9 strap of its own net under it, so each such strap gets
# source points at the bump's height and a quarter pad above and below.
proc write_bump_sources {path} {
  global bump_pitch bump_pad
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set straps [dict create VDD {} VSS {}]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
          continue
        }
        dict lappend straps $net_name [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      }
    }
    if {[llength [dict get $straps $net_name]] == 0} {
      error "bumps: no M9 straps on $net_name"
    }
    dict set straps $net_name [lsort -real -unique [dict get $straps $net_name]]
  }

  set points [dict create VDD {} VSS {}]
  lassign [bump_origin] x0 y0 columns rows
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      set x [expr {$x0 + $column * $bump_pitch}]
      set y [expr {$y0 + $row * $bump_pitch}]
      set landed 0
      foreach strap [dict get $straps $net_name] {
        if {abs($strap - $x) > $bump_pad / 2.0} {
          continue
        }
        foreach dy [list [expr {-$bump_pad / 4.0}] 0.0 [expr {$bump_pad / 4.0}]] {
          dict lappend points $net_name [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
        }
        incr landed
      }
      if {$landed == 0} {
        error "bumps: no $net_name strap under the bump at $x $y"
      }
    }
  }

  set file [open $path w]
  puts $file "# Supply bumps, $columns x $rows at $bump_pitch um, on M9 straps"
  puts $file "\[power\]"
  foreach net_name {VDD VSS} {
    puts $file "sources.$net_name = \[[join [dict get $points $net_name] {, }]\]"
  }
  close $file
  puts "bumps: $columns x $rows bumps written to $path"
}
