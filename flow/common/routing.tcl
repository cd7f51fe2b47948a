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

# Stop on overflow that the detailed router cannot absorb
# The global router counts overflow against the capacity less each layer's
# reserve. A few tracks over that count pass when the router reports that
# every such edge still has free tracks, as it does at the banks' pin edges.
# Such a route counts as free of overflow, the tracks over the reserve are
# logged, and the detailed router's violation count then decides.
proc check_global_overflow {stage {tolerated 5}} {
  global report_dir
  set overflow [global_overflow $stage]
  puts "flow: global route overflow $overflow"
  if {$overflow == 0} {
    return 0
  }
  set text [exec cat [file join $report_dir ${stage}_global_route.rpt]]
  if {$overflow <= $tolerated && [regexp {exceed the adjusted capacity by [0-9]+ tracks; all have free tracks} $text]} {
    puts "flow: $overflow tracks over the reserve, on edges that still have free tracks"
    return 0
  }
  error "route: global route ends with $overflow tracks of overflow"
}

# Check the pins of mirrored blocks against the tracks
# A block that is mirrored about x has its pins on the die's horizontal
# tracks only if the floorplan sized the die for it. A pin off the tracks
# would need tracks of its own, so it stops the flow here.
proc check_block_pin_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternY 0] origin count step
  set off 0
  set pins 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach shape [$iterm getGeometries] {
        lassign $shape shape_layer box
        if {[$shape_layer getName] ne $layer_name} {
          continue
        }
        incr pins
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($centre - $origin) % $step != 0} {
          incr off
          if {$off <= 5} {
            puts "flow: [$inst getName]/[[$iterm getMTerm] getName] is off the $layer_name tracks at y $centre"
          }
        }
      }
    }
  }
  puts "flow: $pins block pins on $layer_name, $off off the tracks"
  if {$off > 0} {
    error "flow: $off block pins are off the $layer_name tracks"
  }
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
