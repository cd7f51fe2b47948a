# Top-level hold in shift mode after the ECO

source [file join $::env(FLOW_ROOT) common kit.tcl]
source [file join $::env(FLOW_ROOT) common reports.tcl]
source [file join $::env(FLOW_ROOT) common corners.tcl]
source [file join $::env(FLOW_ROOT) common routing.tcl]
set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir straps.tcl]

# Load the ECO's layout with the shift constraints
set corners {slow fast}
load_stage_corners ir_eco $corners
set fast_vt [flow_setting ECO_FAST_VT none]
if {$fast_vt ne "none"} {
  foreach corner $corners {
    foreach lib [flow_setting ECO_FAST_[string toupper $corner]_LIBS] {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use [list *_ASAP7_75t_$fast_vt]
}
constrain_propagated
foreach corner $corners {
  read_spef -corner $corner [file join $level_dir ir_eco.spef]
}
pin_route_threads

proc slack_text {slack} {
  if {$slack > 1e30} {
    return "no path"
  }
  return [format "%.1f ps" $slack]
}

# Keep to the paths between the clk and hclk trees
# Paths within one tree and at the ports are closed in func mode, as in
# the flow's own shift-mode pass.
set_false_path -hold -from [all_inputs -no_clocks]
set_false_path -hold -to [all_outputs]
foreach clock [all_clocks] {
  set_false_path -hold -from $clock -to $clock
}
set hold 1e30
foreach corner $corners {
  set hold [expr {min($hold, [worst_slack -min -corner $corner])}]
  puts "ir_eco_shift: hold WNS $corner between the trees [slack_text [worst_slack -min -corner $corner]]"
}

# Repair hold between the trees where the ECO lost it
# Only then is the layout routed and saved again.
set hold_margin 5
set repaired 0
if {$hold < 0.0} {
  set repaired 1
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $name
    }
  }
  place_changed $changed
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "ir_eco_shift: [llength $changed] cells changed for hold"
  global_route -end_incremental
  check_block_pin_tracks M4
  set drc [route_in_detail ir_eco_shift]
  fill_rows [flow_setting VT_TAGS]
  check_placement -verbose
  set drc [check_routed_drc ir_eco_shift]
  set antennas [check_antennas -report_file [file join $report_dir ir_eco_shift_antennas.rpt]]
  save_stage ir_eco
  extract_parasitics -ext_model_file [flow_setting RCX_RULES]
  write_spef [file join $level_dir ir_eco.spef]
  foreach corner $corners {
    read_spef -corner $corner [file join $level_dir ir_eco.spef]
  }
}

# Report shift-mode slack between the trees
set path [file join $report_dir ir_eco_shift_corners.rpt]
set file [open $path w]
puts $file "# ir_eco, shift mode, paths between the trees"
foreach corner $corners {
  foreach {side flag} {setup -max hold -min} {
    puts $file [format "%-28s %s" "$side WNS $corner shift" [slack_text [worst_slack $flag -corner $corner]]]
    puts $file [format "%-28s %.1f ps" "$side TNS $corner shift" [total_negative_slack $flag -corner $corner]]
  }
}
close $file
if {$repaired} {
  write_route_report ir_eco_shift 0 $drc $antennas
} else {
  puts [exec cat $path]
}
