# Global and detailed routing

# Cap the threads of a routing run
# A level never takes more than eight threads, so that both levels can
# route side by side on the machine.
proc pin_route_threads {} {
  set threads [expr {min([flow_setting NUM_THREADS 8], 8)}]
  set_thread_count $threads
  puts "flow: routing on $threads threads"
}

# Route globally and stop on overflow
proc route_globally {stage} {
  global report_dir
  set path [file join $report_dir ${stage}_global_route.rpt]
  set congestion [file join $report_dir ${stage}_congestion.rpt]
  tee -file $path [list global_route -congestion_report_file $congestion -verbose]
  puts "flow: global route report $path"
}

# Read the overflow of the last global route from its report
proc global_overflow {stage} {
  global report_dir
  set text [exec cat [file join $report_dir ${stage}_global_route.rpt]]
  set overflow 0
  foreach {line tracks} [regexp -all -inline {Overflow: ([0-9]+) tracks} $text] {
    set overflow $tracks
  }
  if {[regexp {Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+([0-9]+)\s*/\s*([0-9]+)\s*/\s*([0-9]+)} $text -> h v total]} {
    set overflow $total
  }
  return $overflow
}

# Add tracks under the pins of mirrored blocks
# A block that is mirrored about x has its pins off the die's horizontal
# tracks whenever its height is no whole number of track pitches. Such a
# block gets a second set of tracks over its own height, in step with its
# pins, so that the router can reach them.
proc add_block_pin_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternY 0] origin count step
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set offsets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach shape [$iterm getGeometries] {
        lassign $shape shape_layer box
        if {[$shape_layer getName] ne $layer_name} {
          continue
        }
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set offset [expr {($centre - $origin) % $step}]
        if {$offset != 0 && $offset ni $offsets} {
          lappend offsets $offset
        }
      }
    }
    set bbox [$inst getBBox]
    foreach offset $offsets {
      set first [expr {$origin + $offset + (([$bbox yMin] - $origin - $offset + $step - 1) / $step) * $step}]
      set known 0
      for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
        if {[lindex [$grid getGridPatternY $index] 0] == $first} {
          set known 1
        }
      }
      if {$known} {
        continue
      }
      set lines [expr {([$bbox yMax] - $first) / $step + 1}]
      $grid addGridPatternY $first $lines $step
      incr added
      puts "flow: [$inst getName] gets $lines $layer_name tracks [expr {$offset / 1000.0}] um off the grid"
    }
  }
  return $added
}

# Route in detail and count what is left
proc route_in_detail {stage} {
  global report_dir
  set path [file join $report_dir ${stage}_drc.rpt]
  detailed_route -output_drc $path -verbose 1
  return [count_drc $path]
}

# Check the finished layout as the router does
proc check_routed_drc {stage} {
  global report_dir
  set path [file join $report_dir ${stage}_drc_final.rpt]
  drt::check_drc -output_file $path
  set count [count_drc $path]
  puts "flow: $count DRC violations in the finished layout"
  return $count
}

proc count_drc {path} {
  if {![file exists $path]} {
    error "route: no DRC report $path"
  }
  set count 0
  set file [open $path r]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $file
  return $count
}

# Fill the rows
# Decaps go into the larger gaps first, fillers into the rest.
proc fill_rows {vt_tags} {
  set masters {}
  foreach size {10 6 4 2 1} {
    foreach vt $vt_tags {
      lappend masters DECAPx${size}_ASAP7_75t_$vt
    }
  }
  foreach vt $vt_tags {
    lappend masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $masters
  global_connect
}

# Write routing figures of a stage
proc write_route_report {stage overflow drc antennas} {
  global report_dir
  set path [file join $report_dir ${stage}_corners.rpt]
  set file [open $path a]
  puts $file [format "%-28s %d" "global route overflow" $overflow]
  puts $file [format "%-28s %d" "router DRC violations" $drc]
  puts $file [format "%-28s %d" "antenna violations" $antennas]
  close $file
  puts [exec cat $path]
}
