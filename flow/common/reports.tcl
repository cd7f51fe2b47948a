# Stage reports

proc count_cells {} {
  set counts [dict create total 0 logic 0 flop 0 gate 0 macro 0 physical 0 RVT 0 LVT 0 SLVT 0]
  set area [dict create logic 0.0 flop 0.0 gate 0.0 macro 0.0 physical 0.0]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      set kind physical
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
      set kind flop
    } elseif {[regexp {^ICG} $name]} {
      set kind gate
    } else {
      set kind logic
    }
    dict incr counts $kind
    dict set area $kind [expr {[dict get $area $kind] + $size}]
    if {$kind in {logic flop gate}} {
      dict incr counts total
      foreach {suffix vt} {_SL SLVT _L LVT _R RVT} {
        if {[string match "*ASAP7_75t$suffix" $name]} {
          dict incr counts $vt
          break
        }
      }
    }
  }
  return [list $counts $area]
}

proc core_utilization {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  lassign [count_cells] counts area
  set cells 0.0
  foreach kind {logic flop gate physical} {
    set cells [expr {$cells + [dict get $area $kind]}]
  }
  set macros [dict get $area macro]
  return [list $core_area $cells $macros [expr {100.0 * ($cells + $macros) / $core_area}] \
            [expr {100.0 * $cells / ($core_area - $macros)}]]
}

proc write_stage_report {stage} {
  global report_dir
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set die [[ord::get_db_block] getDieArea]
  lassign [count_cells] counts area
  lassign [core_utilization] core_area cell_area macro_area util free_util

  set file [open [file join $report_dir ${stage}_summary.rpt] w]
  puts $file "# $stage"
  puts $file [format "%-28s %.2f x %.2f um" "die" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  puts $file [format "%-28s %.2f x %.2f um" "core" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
  puts $file [format "%-28s %.1f um2" "core area" $core_area]
  puts $file [format "%-28s %.1f um2" "standard cell area" $cell_area]
  puts $file [format "%-28s %.1f um2" "macro area" $macro_area]
  puts $file [format "%-28s %.1f %%" "utilization" $util]
  puts $file [format "%-28s %.1f %%" "utilization outside macros" $free_util]
  foreach kind {total logic flop gate macro physical} {
    puts $file [format "%-28s %d" "cells $kind" [dict get $counts $kind]]
  }
  set total [dict get $counts total]
  foreach vt {RVT LVT SLVT} {
    set share [expr {$total > 0 ? 100.0 * [dict get $counts $vt] / $total : 0.0}]
    puts $file [format "%-28s %d (%.1f %%)" "cells $vt" [dict get $counts $vt] $share]
  }
  if {[llength [all_clocks]] > 0} {
    puts $file [format "%-28s %.1f ps" "setup WNS" [worst_slack -max]]
    puts $file [format "%-28s %.1f ps" "setup TNS" [total_negative_slack -max]]

    # Time once more in func mode
    # Sign-off holds scan_en and test_mode at 0 by case analysis in func mode,
    # so their own paths count in shift mode only, at 10 ns.
    set test_ports [get_ports -quiet {scan_en test_mode}]
    if {[llength $test_ports] > 0} {
      set_case_analysis 0 $test_ports
      puts $file [format "%-28s %.1f ps" "setup WNS func" [worst_slack -max]]
      puts $file [format "%-28s %.1f ps" "setup TNS func" [total_negative_slack -max]]
      report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap fanout} > [file join $report_dir ${stage}_timing_func.rpt]
      unset_case_analysis $test_ports
    }
  }
  close $file
  puts "flow: [file join $report_dir ${stage}_summary.rpt]"
  puts [exec cat [file join $report_dir ${stage}_summary.rpt]]
}

proc write_timing_report {stage} {
  global report_dir
  set path [file join $report_dir ${stage}_timing.rpt]
  report_tns > $path
  report_wns >> $path
  report_worst_slack -max >> $path
  report_worst_slack -min >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -format full_clock_expanded >> $path
  report_checks -path_delay min -group_path_count 5 >> $path
  puts "flow: $path"
}
