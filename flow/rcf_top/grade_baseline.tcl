# Baseline timing of routed layouts at another clock period
#
# Reads both routed levels flat at one corner, as flat.tcl does, with the
# constraints of a speed grade (the SDC takes its period and budgets from the
# environment), and writes every setup endpoint below zero slack with the
# make-up of its worst path: cells, wires, the launch and capture clock
# paths, the common path credit, and the setup time or port budget. With
# BASELINE_SWAP = unrestricted it then swaps every cell of the failing data
# paths to low Vt, and those that still fail to super-low Vt, in rounds, and
# writes the endpoints again. The swaps are made on the four copies of the
# partition alike, since they are one hardened block. Registers swap too;
# the clock trees and the memories do not.
#
# Outputs, under report_dir: PREFIX_as_is.json and, with the swap,
# PREFIX_swapped.json and PREFIX_swaps.tsv; scripts/grade_baseline.py classes
# them.

source [file join $::env(FLOW_ROOT) common kit.tcl]

set corner [flow_setting FLAT_CORNER]
set mode [flow_setting FLAT_MODE func]
set block_dir [flow_setting BLOCK_LEVEL_DIR]
set stage [flow_setting FLAT_STAGE eco]
set prefix [flow_setting BASELINE_PREFIX baseline]
set swap [flow_setting BASELINE_SWAP none]
set partitions {u_fit0 u_fit1 u_fit2 u_fit3}

# Libraries: the flow's Vt flavours and the super-low-Vt cells with their
# registers
set ucorner [string toupper $corner]
set libs [concat [flow_setting ${ucorner}_LIBS] [flow_setting SRAM_LIBS] \
  [flow_setting ECO_FAST_${ucorner}_LIBS]]
if {$swap ne "none"} {
  lappend libs [flow_setting BASELINE_FAST_SEQ_${ucorner}_LIB]
}
foreach lib $libs {
  read_liberty $lib
}
read_lef [flow_setting TECH_LEF]
read_lef [flow_setting ECO_FAST_LEF]
foreach lef [concat [flow_setting CELL_LEFS] [flow_setting SRAM_LEFS]] {
  read_lef $lef
}
read_verilog [file join $block_dir $stage.v]
read_verilog [file join $level_dir $stage.v]
link_design -hier $level
read_spef [file join $level_dir $stage.spef]
foreach partition $partitions {
  read_spef -path $partition [file join $block_dir $stage.spef]
}

set ::clock_tree_built 1
read_sdc [file join [file dirname [flow_setting SDC_FILE]] $mode.sdc]
set_propagated_clock [all_clocks]
puts [format "baseline: clk period %.1f ps, setup WNS %.1f ps, TNS %.1f ps" \
  [get_property [get_clocks clk] period] [worst_slack -max] [total_negative_slack -max]]

# Every failing endpoint with its worst path, in the timer's JSON form
# scripts/grade_baseline.py splits each path into cells, wires, clock paths,
# common path credit and setup time or budget.
proc write_endpoints {path_file} {
  set count [llength [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000000 \
    -endpoint_path_count 1]]
  report_checks -path_delay max -slack_max 0.0 -group_path_count 1000000 -endpoint_path_count 1 \
    -format json > $path_file
  puts "baseline: $count failing endpoints in $path_file"
}

# At the fast corner, hold: every endpoint below zero as the layouts are and
# with the slow corner's swaps (BASELINE_SWAPS, a swaps.tsv of a slow run)
proc write_hold {label} {
  global report_dir prefix
  set ends [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000000 -endpoint_path_count 1]
  puts [format "baseline: %s, hold WNS %.1f ps, TNS %.1f ps, %d endpoints below zero; setup WNS %.1f ps" \
    $label [worst_slack -min] [total_negative_slack -min] [llength $ends] [worst_slack -max]]
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    > [file join $report_dir ${prefix}_${label}_hold_paths.rpt]
}
if {$corner eq "fast"} {
  write_hold as_is
  set file [open [flow_setting BASELINE_SWAPS]]
  gets $file
  set count 0
  while {[gets $file line] >= 0} {
    lassign [split $line "\t"] name in_block first last
    set copies [expr {$in_block ? [lmap p $partitions {string cat $p / $name}] : [list $name]}]
    regexp {^(.*)_ASAP7_75t_} $first -> base
    foreach copy $copies {
      replace_cell [get_cells $copy] ${base}_ASAP7_75t_$last
      incr count
    }
  }
  close $file
  puts "baseline: $count cells swapped as at the slow corner"
  write_hold swapped
  exit
}

write_endpoints [file join $report_dir ${prefix}_as_is.json]

# The worst path through each group of partition pins, to split the port
# budget between the top and the partition
set pin_report [file join $report_dir ${prefix}_partition_pins.rpt]
file delete $pin_report
foreach group {wr_* coef_* param_* sweep_start bist_sel bist_start rst_n wr_busy sweep_busy acc_* bist_done bist_fail} {
  set pins [get_pins -quiet u_fit*/$group]
  set file [open $pin_report a]
  puts $file "group $group: [llength $pins] pins"
  close $file
  if {[llength $pins] > 0} {
    report_checks -path_delay max -through $pins -fields {input_pins} -digits 1 >> $pin_report
  }
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {input_pins slew cap} > [file join $report_dir ${prefix}_as_is_paths.rpt]

if {$swap eq "none"} {
  exit
}

# Swap the data cells of the failing paths, low Vt first
# A partition cell is swapped in all four copies; a cell is taken by its
# name within its level.
set swaps {}
proc level_name {name} {
  global partitions
  foreach partition $partitions {
    if {[string match $partition/* $name]} {
      return [list 1 [string range $name [string length $partition/] end]]
    }
  }
  return [list 0 $name]
}

proc swap_failing {from to} {
  global partitions swaps
  for {set round 1} {$round <= 30} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000000 \
      -endpoint_path_count 1]
    set count 0
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL" || [get_property $pin is_port]} {
          continue
        }
        set cell [get_property $inst ref_name]
        if {![regexp "^(.*)_ASAP7_75t_${from}\$" $cell -> base] || [regexp {^(ICG|TAP|FILL|DECAP)} $base]} {
          continue
        }
        set name [get_full_name $inst]
        # Leave the clock trees alone
        set clock_cell 0
        foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
          if {[get_property $output is_clock]} {
            set clock_cell 1
          }
        }
        if {$clock_cell} {
          continue
        }
        lassign [level_name $name] in_block local
        set copies [expr {$in_block ? [lmap p $partitions {string cat $p / $local}] : [list $name]}]
        foreach copy $copies {
          set target [get_cells -quiet $copy]
          if {$target eq "" || [get_property $target ref_name] ne $cell} {
            continue
          }
          replace_cell $target ${base}_ASAP7_75t_$to
        }
        if {![dict exists $swaps $local]} {
          dict set swaps $local [list $in_block $cell]
        }
        dict set swaps $local [list $in_block [lindex [dict get $swaps $local] 1] $to]
        incr count
      }
    }
    puts [format "baseline: %s to %s, round %d, %d failing endpoints, %d cells swapped, WNS %.1f ps, TNS %.1f ps" \
      $from $to $round [llength $ends] $count [worst_slack -max] [total_negative_slack -max]]
    if {$count == 0} {
      break
    }
  }
}
swap_failing R L
swap_failing L SL
swap_failing R SL

set file [open [file join $report_dir ${prefix}_swaps.tsv] w]
puts $file "cell\tin_partition\tfirst\tlast"
dict for {name info} $swaps {
  puts $file [join [concat [list $name] $info] "\t"]
}
close $file
write_endpoints [file join $report_dir ${prefix}_swapped.json]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {input_pins slew cap} > [file join $report_dir ${prefix}_swapped_paths.rpt]
