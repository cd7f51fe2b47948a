# Threshold-voltage ECO on the routed layout

source [file join $::env(FLOW_ROOT) common kit.tcl]
source [file join $::env(FLOW_ROOT) common reports.tcl]
source [file join $::env(FLOW_ROOT) common corners.tcl]

set corners {slow fast}
load_stage_corners route $corners
constrain_propagated
foreach corner $corners {
  read_spef -corner $corner [file join $level_dir route.spef]
}

# Read the super-low-Vt cells that the second pass may use
set fast_vt [flow_setting ECO_FAST_VT none]
if {$fast_vt ne "none"} {
  read_lef [flow_setting ECO_FAST_LEF]
  foreach corner $corners {
    foreach lib [flow_setting ECO_FAST_[string toupper $corner]_LIBS] {
      read_liberty -corner $corner $lib
    }
  }
}

# Swap the cells of near paths for faster twins
# A twin has the same footprint and pins, so the routed wires stay as they
# are and only the GDS changes. Registers and the clock trees keep their Vt.
# The first pass takes regular-Vt cells to low Vt on every path within the
# margin. The second takes low-Vt cells to super-low Vt only on paths that
# still fail, which the specification allows up to 32% of the cells.
set margin [flow_setting ECO_SETUP_MARGIN]
# A build may keep cells whose hold slack at the fast corner is below a
# guard in ps at their Vt, since a faster twin shortens the hold paths
# through them too (ECO_HOLD_GUARD).
set hold_guard [flow_setting ECO_HOLD_GUARD none]
proc hold_slack_of {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]]] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set block [ord::get_db_block]
set db [ord::get_db]
set swapped {}
# A build may swap the ports' own buffers too (ECO_SWAP_PORT_BUFFERS):
# they are kept from repair, which would take them out, and a twin keeps them.
set port_buffers [expr {[flow_setting ECO_SWAP_PORT_BUFFERS 0] == 1}]
proc swap_near_paths {from to slack_max {path_args {}}} {
  global block db swapped hold_guard port_buffers
  set done {}
  for {set round 1} {$round <= 20} {incr round} {
    set ends [find_timing_paths -path_delay max -corner slow -slack_max $slack_max \
      -group_path_count 500 -endpoint_path_count 1 {*}$path_args]
    if {[llength $ends] == 0} {
      break
    }
    set count 0
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set name [get_full_name [$pin instance]]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [dict exists $done $name]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp "^(.*)_ASAP7_75t_${from}\$" $master -> base] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|FILL|DECAP)} $base]
            || [string match clk* $name] || ([$inst isDoNotTouch] && !([string match port_buffer* $name] && $port_buffers))} {
          continue
        }
        set twin [$db findMaster ${base}_ASAP7_75t_$to]
        if {$twin eq "NULL"} {
          continue
        }
        if {$hold_guard ne "none" && [hold_slack_of $name] < $hold_guard} {
          dict set done $name $master
          continue
        }
        if {[$inst isDoNotTouch]} {
          $inst setDoNotTouch 0
          $inst swapMaster $twin
          $inst setDoNotTouch 1
        } else {
          $inst swapMaster $twin
        }
        dict set done $name $master
        if {![dict exists $swapped $name]} {
          dict set swapped $name $master
        }
        incr count
      }
    }
    puts [format "eco: %s to %s, round %d, %d ends within %.1f ps, %d cells swapped, setup WNS %.1f ps" \
      $from $to $round [llength $ends] $slack_max $count [worst_slack -max -corner slow]]
    if {$count == 0} {
      break
    }
  }
}
# A build may take the second pass on every path within the margin, met or
# not (ECO_FAST_PASS = near); by default it takes it only on a miss.
set fast_pass [flow_setting ECO_FAST_PASS failing]
swap_near_paths R L $margin
if {$fast_vt ne "none" && ([worst_slack -max -corner slow] < 0.0 || $fast_pass eq "near")} {
  swap_near_paths L $fast_vt $margin
}

# A speed grade may give the paths to the output ports a margin of their own
# (ECO_OUTPUT_MARGIN, ps): the die's flat timing counts their budget from
# the mean clock arrival over all registers, partitions' included, which lies
# below the top's own.
set output_margin [flow_setting ECO_OUTPUT_MARGIN none]
if {$output_margin ne "none" && $fast_vt ne "none"} {
  swap_near_paths R L $output_margin [list -to [all_outputs]]
  swap_near_paths L $fast_vt $output_margin [list -to [all_outputs]]
}

# A build may give the paths from the input ports a margin of their own
# (ECO_INPUT_MARGIN, ps): sign-off's extraction read the partition's long
# input wires and their buffers up to 15 ps slower than the flow's.
set input_margin [flow_setting ECO_INPUT_MARGIN none]
if {$input_margin ne "none" && $fast_vt ne "none"} {
  swap_near_paths R L $input_margin [list -from [all_inputs -no_clocks]]
  swap_near_paths L $fast_vt $input_margin [list -from [all_inputs -no_clocks]]
}

# Give back the swaps on hold paths that fell below a floor
# A guard reads one cell at a time, so several swaps on one path can add up.
# With ECO_HOLD_FLOOR (ps), every swapped cell on a path whose hold slack at
# either corner is below the floor goes back to its first master, in rounds.
set hold_floor [flow_setting ECO_HOLD_FLOOR none]
if {$hold_floor ne "none"} {
  for {set round 1} {$round <= 5} {incr round} {
    set reverted 0
    set ends [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 1000 -endpoint_path_count 1]
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set name [get_full_name [$pin instance]]
        if {![dict exists $swapped $name]} {
          continue
        }
        set inst [$block findInst $name]
        set first [$db findMaster [dict get $swapped $name]]
        if {$inst eq "NULL" || $first eq "NULL" || [[$inst getMaster] getName] eq [$first getName]} {
          continue
        }
        set keep [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $first
        $inst setDoNotTouch $keep
        dict unset swapped $name
        incr reverted
      }
    }
    puts [format "eco: hold floor %.1f ps, round %d, %d endpoints below it, %d swaps given back, hold WNS %.1f ps, setup WNS %.1f ps" \
      $hold_floor $round [llength $ends] $reverted [worst_slack -min] [worst_slack -max -corner slow]]
    if {$reverted == 0} {
      break
    }
  }
}

# Check both corners after the swaps
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
puts [format "eco: %d cells swapped to a faster Vt, setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
  [dict size $swapped] $setup $hold]
set path [file join $report_dir eco_swaps.rpt]
set file [open $path w]
puts $file "# eco: cells swapped to a faster Vt, with their first master"
dict for {name master} $swapped {
  puts $file "$name $master"
}
close $file

# Save the stage with the extracted wires of the routed one
save_stage eco
file copy -force [file join $level_dir route.spef] [file join $level_dir eco.spef]
write_timing_report eco
write_stage_report eco
write_corner_report eco $corners clk
write_corner_paths eco $corners
