# Scan flops and chains

# Swap plain flops for their scan twins
# SDFH has only QN, as DFFHQN, so the data polarity is kept and the chains
# invert at each stage. No scan flop has an asynchronous reset, so the reset
# synchronizer's flops stay as they are.
proc swap_scan_flops {scan_enable exclude} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    [$block findBTerm $scan_enable] connect $enable_net
  }
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $name -> size vt]} {
      continue
    }
    set inst_name [$inst getName]
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern $inst_name]} {
        set skip 1
      }
    }
    if {$skip} {
      incr kept
      continue
    }
    set scan_master [$db findMaster "SDFHx${size}_ASAP7_75t_$vt"]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $name"
    }

    # Rebuild the instance under its own name
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $scan_inst setLocation [lindex $location 0] [lindex $location 1]
      $scan_inst setOrient $orient
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops, $kept left out"
  return $swapped
}

# Clock port that drives a flop
# The walk goes back through buffers and clock gates, which the tree does
# not have yet when the chains are stitched.
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
        break
      }
    }
    set net $next
  }
  return ""
}

# Stitch chains by location
# Each clock gets chains of its own, in proportion to its flops, so that no
# chain crosses between clocks. Within a clock the flops are cut into bands
# by x and taken in a snake within each band, so that a chain stays local. A
# chain ends on a scan_out port whose tie cell from the RTL is removed.
proc stitch_scan_chains {scan_in scan_out first_chain chains exclude} {
  set block [ord::get_db_block]
  set domains [dict create]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} {
      continue
    }
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern [$inst getName]]} {
        set skip 1
      }
    }
    if {!$skip} {
      set root [scan_clock_root $inst]
      if {$root eq ""} {
        error "scan: no clock port found for [$inst getName]"
      }
      lassign [$inst getLocation] x y
      dict lappend domains $root [list $inst $x $y]
      incr count
    }
  }
  if {$count < $chains} {
    error "scan: $count flops for $chains chains"
  }

  # Share the chains among the clocks
  set shares [dict create]
  set given 0
  set largest ""
  dict for {root flops} $domains {
    set share [expr {max(1, int(round(double($chains) * [llength $flops] / $count)))}]
    dict set shares $root $share
    incr given $share
    if {$largest eq "" || [llength $flops] > [llength [dict get $domains $largest]]} {
      set largest $root
    }
  }
  dict incr shares $largest [expr {$chains - $given}]

  # Order each clock's flops by x bands, then snake in y
  # Clocks go in name order, so the constraints know which chains are whose.
  set bands {}
  foreach root [lsort [dict keys $domains]] {
    set flops [dict get $domains $root]
    set share [dict get $shares $root]
    set flops [lsort -integer -index 1 $flops]
    set per_chain [expr {([llength $flops] + $share - 1) / $share}]
    for {set index 0} {$index < $share} {incr index} {
      set band [lrange $flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
      if {[llength $bands] % 2} {
        set band [lsort -integer -decreasing -index 2 $band]
      } else {
        set band [lsort -integer -index 2 $band]
      }
      lappend bands $band
    }
    puts "scan: clock $root has [llength $flops] flops in $share chains"
  }

  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lindex $bands $chain]
    set port [expr {$first_chain + $chain}]
    set in_term [$block findBTerm "${scan_in}\[$port\]"]
    set out_term [$block findBTerm "${scan_out}\[$port\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      error "scan: no port for chain $port"
    }
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${scan_in}\[$port\]"]
      $in_term connect $previous
    }
    foreach entry $band {
      set inst [lindex $entry 0]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }

    # Free the port from its constant driver
    set old_net [$out_term getNet]
    if {$old_net ne "NULL"} {
      $out_term disconnect
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
        foreach iterm [$old_net getITerms] {
          set driver [$iterm getInst]
          if {[string match "TIE*" [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $old_net
      }
    }
    $out_term connect $previous
    lappend lengths [llength $band]
  }
  puts "scan: $count flops in $chains chains, lengths [lsort -integer -unique $lengths]"
}
