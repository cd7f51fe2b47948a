# Two-corner sessions and stage figures

# Load a stage at the slow and fast corners
# The SRAM views serve both corners, and the partition's views come from
# BLOCK_DIR, one file a corner.
proc load_stage_corners {stage corners} {
  global level_dir
  define_corners {*}$corners
  foreach corner $corners {
    set libs [concat [flow_setting [string toupper $corner]_LIBS] [flow_setting SRAM_LIBS]]
    if {[info exists ::env(BLOCK_DIR)]} {
      lappend libs [file join $::env(BLOCK_DIR) rcf_fit_$corner.lib]
    }
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
  read_db [file join $level_dir $stage.odb]
  read_sdc [flow_setting SDC_FILE]
  set_kit_parasitics
  set_dont_use [flow_setting PNR_DONT_USE]
  puts "flow: loaded stage $stage at the corners $corners"
}

# Read the constraints again behind the tree
# The port budgets count from the mean arrival at the registers once
# ::clock_tree_built is set, so they follow the tree. Sign-off holds
# scan_en and test_mode constant in every mode, so their own paths are cut
# once their buffer trees stand, and repair no longer chases them.
proc constrain_propagated {} {
  set ::clock_tree_built 1
  read_sdc [flow_setting SDC_FILE]
  set_propagated_clock [all_clocks]
  set test_ports [get_ports -quiet {scan_en test_mode}]
  if {[llength $test_ports] > 0} {
    set_false_path -from $test_ports
  }
}

# Ports whose net meets logic with no buffer
# An input may go straight into registers and memory macros, and an output
# may come straight from a register, which sign-off accepts. A gate or a
# partition's pin on the way counts as logic: sign-off failed 17 scan inputs
# that reached a partition's pins with no buffer and, at the top alone
# (port_loads_need_buffer), scan outputs whose last flop also drove gates.
proc bare_ports {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set bare {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND} || [$term getName] in $clock_ports || [$term getNet] eq "NULL"} {
      continue
    }
    set direction [$term getIoType]
    foreach iterm [[$term getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      set partition [expr {[info exists ::partition_master] && $name eq $::partition_master}]
      if {$direction eq "INPUT" && (([$master isBlock] && !$partition) || [regexp {^(BUF|INV|HB|DFF|SDF|DHL|DLL|ICG)} $name])} {
        continue
      }
      if {$direction eq "OUTPUT" && [$iterm isOutputSignal] && [regexp {^(BUF|INV|HB|DFF|SDF)} $name]} {
        continue
      }
      if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]
          && (![info exists ::port_loads_need_buffer] || !$::port_loads_need_buffer
              || [regexp {^(BUF|HB)} $name])} {
        continue
      }
      lappend bare [$term getName]
      break
    }
  }
  return $bare
}

# Put a buffer at each bare port
# Sign-off wants a buffer at every port that switches. The buffers are kept
# from later repair, which would else take them out again.
proc buffer_bare_ports {buffer_cell} {
  set buffers {}
  foreach name [bare_ports] {
    set term [[ord::get_db_block] findBTerm $name]
    if {[$term getIoType] eq "OUTPUT"} {
      # Give the output port a buffer of its own, apart from the net's other loads
      lappend buffers [insert_buffer -buffer_cell $buffer_cell -load_pins [get_ports $name] \
        -buffer_name port_buffer -net_name port_net]
    } else {
      lappend buffers [insert_buffer -buffer_cell $buffer_cell -net [get_nets [[$term getNet] getName]] \
        -buffer_name port_buffer -net_name port_net]
    }
    puts "flow: buffered port $name"
  }
  if {[llength $buffers] > 0} {
    set_dont_touch $buffers
  }
  return [llength $buffers]
}

# Delay a clock's root to another clock's mean arrival
# Buffers go in one by one behind the clock's port until its registers' mean
# arrival comes within half a buffer of the reference clock's at the corner.
proc balance_clock_root {clock reference corner buffer_cell} {
  set target [lindex [clock_arrivals $reference $corner] 2]
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  set term [[ord::get_db_block] findBTerm [get_full_name $port]]
  set buffers {}
  set mean [lindex [clock_arrivals $clock $corner] 2]
  set step 0.0
  while {$target - $mean > $step / 2.0 && [llength $buffers] < 64} {
    lappend buffers [insert_buffer -buffer_cell $buffer_cell -net [get_nets [[$term getNet] getName]] \
      -buffer_name ${clock}_delay -net_name ${clock}_delay]
    estimate_parasitics -placement
    set last $mean
    set mean [lindex [clock_arrivals $clock $corner] 2]
    set step [expr {$mean - $last}]
  }
  if {[llength $buffers] > 0} {
    set_dont_touch $buffers
  }
  puts [format "flow: %s delayed by %d buffers to a mean arrival of %.1f ps, %s at %.1f ps" \
    $clock [llength $buffers] $mean $reference $target]
  return [llength $buffers]
}

# Buffers and inverters that fan scan_en out
proc scan_enable_tree {port_name} {
  set term [[ord::get_db_block] findBTerm $port_name]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    return {}
  }
  set cells {}
  set nets [list [$term getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      lappend cells [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}

# Repair setup in both modes, then in func mode, then hold
# The scan flops' setup reads worse with scan_en held at 0, as sign-off
# times func mode, so the last setup pass runs under that case analysis.
# Under it the scan_en tree carries a constant and would be torn down, so
# its cells are kept as they are for that pass. Hold is repaired with the
# scan controls free, for both modes at once.
proc repair_timing_by_mode {setup_margin hold_margin} {
  if {[info exists ::env(PNR_HOOK_REPAIR)] && $::env(PNR_HOOK_REPAIR) ne ""} {
    source $::env(PNR_HOOK_REPAIR)
  }
  repair_timing -setup -setup_margin $setup_margin
  set test_ports [get_ports -quiet {scan_en test_mode}]
  if {[llength $test_ports] > 0} {
    set tree [get_cells -quiet [scan_enable_tree scan_en]]
    puts "flow: [llength $tree] cells kept in the scan_en tree"
    if {[llength $tree] > 0} {
      set_dont_touch $tree
    }
    set_case_analysis 0 $test_ports
    repair_timing -setup -setup_margin $setup_margin
    unset_case_analysis $test_ports
    if {[llength $tree] > 0} {
      unset_dont_touch $tree
    }
  }
  repair_timing -hold -hold_margin $hold_margin
}

# Clock arrival at the register clock pins of clk
# Macros and clock gates are left out, as sign-off does. Returns the
# earliest, the latest and the mean arrival in ps for one corner.
proc clock_arrivals {clock corner} {
  set head "([get_name [lindex [get_clocks $clock] 0]] ^) r "
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  if {[llength $times] == 0} {
    error "clock_arrivals: no register of $clock timed at $corner"
  }
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [lindex $sorted 0] [lindex $sorted end] $mean [llength $times]]
}

# Clock arrival at one pin, midway between early and late, in ps
proc pin_arrival {clock pin corner} {
  set head "([get_name [lindex [get_clocks $clock] 0]] ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "pin_arrival: no arrival of $clock at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock arrival at the clock pins of the macros
proc write_macro_arrivals {stage corners clock} {
  global report_dir
  set path [file join $report_dir ${stage}_corners.rpt]
  set file [open $path a]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm clk] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    foreach corner $corners {
      puts $file [format "%-28s %.1f ps" "[get_full_name $pin] $corner" [pin_arrival $clock $pin $corner]]
    }
  }
  close $file
}

# Clock cells from the port to a macro's clock pin
# Each line gives a driver of the clock and where it stands, from the pin
# back to the port.
proc write_clock_paths {stage} {
  global report_dir
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set file [open [file join $report_dir ${stage}_clock_paths.rpt] w]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm clk] eq "NULL"} {
      continue
    }
    puts $file "[$inst getName]/clk"
    set net [[$inst findITerm clk] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      if {[llength [$net getBTerms]] > 0} {
        puts $file "  port [[lindex [$net getBTerms] 0] getName]"
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      lassign [$driver getLocation] x y
      puts $file [format "  %-40s %-22s %8.1f %8.1f" [$driver getName] [[$driver getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      set net "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          break
        }
      }
    }
  }
  close $file
}

# Write slack, clock and routing figures of a stage
proc write_corner_report {stage corners clock} {
  global report_dir
  set path [file join $report_dir ${stage}_corners.rpt]
  set file [open $path w]
  puts $file "# $stage"
  foreach corner $corners {
    foreach {side flag} {setup -max hold -min} {
      puts $file [format "%-28s %.1f ps" "$side WNS $corner" [worst_slack $flag -corner $corner]]
      puts $file [format "%-28s %.1f ps" "$side TNS $corner" [total_negative_slack $flag -corner $corner]]
    }
  }

  # Time func mode alone
  set test_ports [get_ports -quiet {scan_en test_mode}]
  if {[llength $test_ports] > 0} {
    set_case_analysis 0 $test_ports
    foreach corner $corners {
      foreach {side flag} {setup -max hold -min} {
        puts $file [format "%-28s %.1f ps" "$side WNS $corner func" [worst_slack $flag -corner $corner]]
      }
    }
    unset_case_analysis $test_ports
  }

  puts $file [format "%-28s %d" "ports without buffer" [llength [bare_ports]]]
  foreach corner $corners {
    lassign [clock_arrivals $clock $corner] early late mean count
    puts $file [format "%-28s %.1f to %.1f ps, mean %.1f ps, %d registers" \
      "$clock arrival $corner" $early $late $mean $count]
    puts $file [format "%-28s %.1f ps" "$clock arrival spread $corner" [expr {$late - $early}]]
  }
  close $file
  puts [exec cat $path]
}

# Write the paths of each corner
proc write_corner_paths {stage corners} {
  global report_dir
  set path [file join $report_dir ${stage}_paths.rpt]
  set file [open $path w]
  close $file
  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
      -sort_by_slack -fields {slew cap fanout} >> $path
    report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
      -sort_by_slack -fields {slew cap fanout} >> $path
  }
  report_clock_skew >> $path
  report_clock_latency >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  puts "flow: $path"
}
