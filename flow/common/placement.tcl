# Placement and repair

proc place_and_repair {density setup_margin after_global} {
  # Place globally against timing
  global_placement -timing_driven -density $density

  # Stitch scan chains by location before repair sees the new nets
  {*}$after_global

  # Load the tool's own repair settings
  if {[info exists ::env(PNR_HOOK_REPAIR)] && $::env(PNR_HOOK_REPAIR) ne ""} {
    source $::env(PNR_HOOK_REPAIR)
  }

  # Repair electrical limits and setup at the slow corner
  estimate_parasitics -placement
  repair_design
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
  improve_placement
  check_placement -verbose
  estimate_parasitics -placement
}

# Route globally for an overflow estimate
proc estimate_congestion {stage} {
  global report_dir
  set path [file join $report_dir ${stage}_congestion.rpt]
  tee -file $path {global_route -allow_congestion -verbose}
  puts "flow: congestion report $path"
}
