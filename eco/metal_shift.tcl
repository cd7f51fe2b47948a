# Top-level hold in shift mode after the metal-only ECO

source [file join $::env(FLOW_ROOT) common kit.tcl]
source [file join $::env(FLOW_ROOT) common reports.tcl]
source [file join $::env(FLOW_ROOT) common corners.tcl]

# Load the ECO's layout with the shift constraints
set corners {slow fast}
load_stage_corners metal_eco $corners
foreach corner $corners {
  foreach lib [flow_setting ECO_FAST_[string toupper $corner]_LIBS] {
    read_liberty -corner $corner $lib
  }
}
constrain_propagated
foreach corner $corners {
  read_spef -corner $corner [file join $level_dir metal_eco.spef]
}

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

# Report shift-mode slack between the trees
# The ECO may add no cell, so a hold miss here stops the stage.
set hold 1e30
set path [file join $report_dir metal_eco_shift_corners.rpt]
set file [open $path w]
puts $file "# metal_eco, shift mode, paths between the trees"
foreach corner $corners {
  foreach {side flag} {setup -max hold -min} {
    puts $file [format "%-28s %s" "$side WNS $corner shift" [slack_text [worst_slack $flag -corner $corner]]]
    puts $file [format "%-28s %.1f ps" "$side TNS $corner shift" [total_negative_slack $flag -corner $corner]]
  }
  set hold [expr {min($hold, [worst_slack -min -corner $corner])}]
}
close $file
puts [exec cat $path]
if {$hold < 0.0} {
  puts stderr "metal_eco_shift: hold between the trees is negative"
  exit 1
}
