# Flat timing of both levels

source [file join $::env(FLOW_ROOT) common kit.tcl]
source [file join $::env(FLOW_ROOT) common corners.tcl]

set corners {slow fast}
set block_dir [flow_setting BLOCK_LEVEL_DIR]
set partitions {u_fit0 u_fit1 u_fit2 u_fit3}

# Read both routed netlists
# The partition is linked from its netlist, not from its views, so every
# register of every level is timed through its own tree.
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [flow_setting [string toupper $corner]_LIBS] [flow_setting SRAM_LIBS]] {
    read_liberty -corner $corner $lib
  }
}
read_lef [flow_setting TECH_LEF]
foreach lef [concat [flow_setting CELL_LEFS] [flow_setting SRAM_LEFS]] {
  read_lef $lef
}
read_verilog [file join $block_dir route.v]
read_verilog [file join $level_dir route.v]
link_design -hier $level

# Read the extracted wires of each level
read_spef [file join $level_dir route.spef]
foreach partition $partitions {
  read_spef -path $partition [file join $block_dir route.spef]
}

# Time with the trees
set ::clock_tree_built 1
read_sdc [flow_setting SDC_FILE]
set_propagated_clock [all_clocks]

# Report insertion and spread over all registers
set path [file join $report_dir flat_clock.rpt]
set file [open $path w]
puts $file "# flat timing of $level with [llength $partitions] partitions"
foreach corner $corners {
  lassign [clock_arrivals clk $corner] early late mean count
  puts $file [format "%-28s %.1f to %.1f ps, mean %.1f ps, %d registers" "clk arrival $corner" $early $late $mean $count]
  puts $file [format "%-28s %.1f ps" "clk arrival spread $corner" [expr {$late - $early}]]
}

# Report slack in func mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach corner $corners {
  foreach {side flag} {setup -max hold -min} {
    puts $file [format "%-28s %.1f ps" "$side WNS $corner func" [worst_slack $flag -corner $corner]]
    puts $file [format "%-28s %.1f ps" "$side TNS $corner func" [total_negative_slack $flag -corner $corner]]
  }
}
close $file
puts [exec cat $path]

set paths [file join $report_dir flat_paths.rpt]
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack > $paths
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack >> $paths
report_clock_skew >> $paths
puts "flow: $paths"
