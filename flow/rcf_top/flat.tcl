# Flat timing of both levels

source [file join $::env(FLOW_ROOT) common kit.tcl]

set corner [flow_setting FLAT_CORNER]
set mode [flow_setting FLAT_MODE]
set block_dir [flow_setting BLOCK_LEVEL_DIR]
# Stage of both levels' netlists and wires, and the reports' prefix
set stage [flow_setting FLAT_STAGE eco]
set prefix [flow_setting FLAT_PREFIX flat]
set partitions {u_fit0 u_fit1 u_fit2 u_fit3}

# Read both routed netlists at one corner
# A session holds one corner, so that no clock latency mixes the slow and
# fast delays. The partition is linked from its netlist, not from its views,
# so every register of every level is timed through its own tree.
# The ECO may have used super-low-Vt cells.
set eco_libs [flow_setting ECO_FAST_[string toupper $corner]_LIBS none]
set eco_lefs [flow_setting ECO_FAST_LEF none]
foreach lib [concat [flow_setting [string toupper $corner]_LIBS] [flow_setting SRAM_LIBS]] {
  read_liberty $lib
}
if {$eco_libs ne "none"} {
  foreach lib $eco_libs {
    read_liberty $lib
  }
}
read_lef [flow_setting TECH_LEF]
if {$eco_lefs ne "none"} {
  read_lef $eco_lefs
}
foreach lef [concat [flow_setting CELL_LEFS] [flow_setting SRAM_LEFS]] {
  read_lef $lef
}
read_verilog [file join $block_dir $stage.v]
read_verilog [file join $level_dir $stage.v]
link_design -hier $level

# Read the extracted wires of each level
read_spef [file join $level_dir $stage.spef]
foreach partition $partitions {
  read_spef -path $partition [file join $block_dir $stage.spef]
}

# Time the mode with the trees
set ::clock_tree_built 1
read_sdc [file join [file dirname [flow_setting SDC_FILE]] $mode.sdc]
set_propagated_clock [all_clocks]

# Arrival at every register of a clock
# Every register must report an arrival, or the figures would leave some out.
proc register_arrivals {clock} {
  set head "([get_name [lindex [get_clocks $clock] 0]] ^) r "
  set times {}
  set registers 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    incr registers
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  if {$registers == 0 || [llength $times] != $registers} {
    error "flat: [llength $times] of $registers registers of $clock have an arrival"
  }
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [lindex $sorted 0] [lindex $sorted end] $mean [llength $times]]
}

# Report insertion, spread and slack
set path [file join $report_dir ${prefix}_${mode}_$corner.rpt]
set file [open $path w]
puts $file "# flat timing of $level with [llength $partitions] partitions, $stage layouts, mode $mode, corner $corner"
foreach clock {clk hclk} {
  lassign [register_arrivals $clock] early late mean count
  puts $file [format "%-24s %.1f to %.1f ps, mean %.1f ps, %d registers" "$clock arrival" $early $late $mean $count]
  puts $file [format "%-24s %.1f ps" "$clock arrival spread" [expr {$late - $early}]]
}
foreach {side flag} {setup -max hold -min} {
  puts $file [format "%-24s %.1f ps" "$side WNS" [worst_slack $flag]]
  puts $file [format "%-24s %.1f ps" "$side TNS" [total_negative_slack $flag]]
}
close $file
puts [exec cat $path]

# Report the worst paths
set paths [file join $report_dir ${prefix}_${mode}_${corner}_paths.rpt]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack > $paths
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack >> $paths
puts "flow: $paths"
