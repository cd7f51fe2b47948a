# Hand-off read-back session

source [file join $::env(FLOW_ROOT) common kit.tcl]

set corner [flow_setting CHECK_CORNER]
set mode [flow_setting CHECK_MODE func]
set view_dir [flow_setting CHECK_VIEW_DIR]
set block_dir [flow_setting CHECK_BLOCK_DIR none]
puts "handoff_check: $level at the $corner corner, mode $mode"

# Read the kit and the partition's views
read_lef [flow_setting TECH_LEF]
foreach lef [concat [flow_setting CELL_LEFS] [flow_setting ECO_FAST_LEF] [flow_setting SRAM_LEFS]] {
  read_lef $lef
}
set libs [concat [flow_setting [string toupper $corner]_LIBS] [flow_setting ECO_FAST_[string toupper $corner]_LIBS] \
  [flow_setting SRAM_LIBS]]
if {$block_dir ne "none"} {
  read_lef [file join $block_dir rcf_fit.lef]
  lappend libs [file join $block_dir rcf_fit_$corner.lib]
}
foreach lib $libs {
  read_liberty $lib
}

# Link the level's netlist
read_verilog [file join $view_dir $level.v]
link_design $level

# Count cells and pins without a timing view
# Fill, tap and decap cells have no signal pin and need no Liberty cell.
set master_pins [dict create]
set cells 0
set physical 0
set missing_cells {}
set missing_pins {}
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} {
    set master [get_property $inst ref_name]
    if {![dict exists $master_pins $master]} {
      set signals 0
      foreach term [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      dict set master_pins $master $signals
    }
    if {[dict get $master_pins $master] == 0} {
      incr physical
    } else {
      lappend missing_cells [get_full_name $inst]
    }
    continue
  }
  incr cells
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin liberty_port] eq "NULL"} {
      lappend missing_pins [get_full_name $pin]
    }
  }
}
puts "handoff_check: $cells cells linked, $physical physical cells"
foreach name [lrange $missing_cells 0 9] {
  puts "handoff_check: no timing view of cell $name"
}
foreach name [lrange $missing_pins 0 9] {
  puts "handoff_check: no timing view of pin $name"
}

# Read the extracted wires
# A driver whose net reaches no load has no wires to annotate, so only nets
# with loads count as unannotated.
read_spef [file join $view_dir ${level}_$corner.spef]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set unloaded 0
foreach line [split $annotation \n] {
  if {![string match " *" $line]} {
    continue
  }
  set name [string trim $line]
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  set loads 0
  if {$net ni {"" NULL}} {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads > 0} {
    lappend unannotated [get_full_name $net]
  } else {
    incr unloaded
  }
}
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
puts "handoff_check: [llength $unannotated] unannotated nets, $partial partially annotated drivers,\
  $unloaded drivers without load"
foreach name [lrange $unannotated 0 9] {
  puts "handoff_check: no parasitics on net $name"
}

# Time the mode
read_sdc [file join $view_dir ${level}_$mode.sdc]
set report [file join $report_dir handoff_${mode}_$corner.rpt]
report_tns > $report
report_wns >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack >> $report
puts "handoff_check: $report"

# Report the figures on one line
puts [format "handoff_check: result level=%s mode=%s corner=%s cells=%d physical=%d missing_cells=%d missing_pins=%d\
  unannotated_nets=%d partial_drivers=%d setup_wns=%.1f setup_tns=%.1f hold_wns=%.1f hold_tns=%.1f" \
  $level $mode $corner $cells $physical [llength $missing_cells] [llength $missing_pins] [llength $unannotated] $partial \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

if {[llength $missing_cells] > 0 || [llength $missing_pins] > 0} {
  error "handoff_check: $level does not link to its views at the $corner corner"
}
if {[llength $unannotated] > 0 || $partial > 0} {
  error "handoff_check: $level has nets without parasitics at the $corner corner"
}
