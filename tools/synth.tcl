# Synthesis script

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts stderr "synth.tcl: $name is not set"
    exit 2
  }
  return $default
}

set top       [setting SYNTH_TOP]
set netlist   [setting SYNTH_NETLIST]
set reports   [setting SYNTH_REPORTS]
set threads   [setting NUM_THREADS 8]
set effort    [setting SYNTH_EFFORT medium]
file mkdir $reports [file dirname $netlist]

# Read libraries, standard cells first for the time unit
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
foreach lib [setting SYNTH_MACRO_LIBS] {
  read_liberty $lib
}
read_lef -tech [setting SYNTH_TECH_LEF]
foreach lef [setting SYNTH_LEFS] {
  read_lef -library $lef
}
set_dont_use [setting SYNTH_DONT_USE]
set_thread_count $threads

# Keep every register of the RTL
# Sign-off compares registers by name, and a register that is constant or
# equal to another from reset on would else be dropped or merged.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set rtl_options [list -top $top]
foreach dir [setting SYNTH_INCLUDES .] {
  lappend rtl_options -include $dir
}
foreach box [setting SYNTH_BLACKBOXES none] {
  if {$box ne "none"} {
    lappend rtl_options -blackbox $box
  }
}
read_rtl {*}$rtl_options {*}[setting SYNTH_FILES]
link_design $top

# Read constraints and wire values
set sdc_options {}
foreach dir [setting SYNTH_SDC_DIRS none] {
  if {$dir ne "none"} {
    lappend sdc_options -read_dir $dir
  }
}
read_sdc {*}$sdc_options [setting SYNTH_SDC]
flow_source [setting SYNTH_RC_TCL]
set_wire_rc -clock -layer M5

# Keep instantiated clock gates
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}
puts "synth: [llength $gates] instantiated clock gates kept"

# Aim below the period
# Left alone, synthesis spends all spare slack on area, and placement wires
# then cost the top about 60 ps.
set aim [setting SYNTH_AIM 1.0]
if {$aim != 1.0} {
  set_layout_estimate -figures [list aim $aim]
}

# Build the netlist
# The stages folder beside the netlist guides the equivalence check. It does
# not change the netlist.
synthesize -effort $effort -stages [file join [file dirname $netlist] stages]
report_results > $reports/synth_results.rpt
report_estimate > $reports/synth_estimate.rpt
report_checks -path_count 20 -group_path_count 20 > $reports/synth_paths.rpt
report_cell_usage > $reports/synth_cell_usage.rpt
report_check_types -violators > $reports/synth_checks.rpt

# List paths that miss the clock by far
# One such path makes synthesis relax the whole clock (FLOW-042), so these
# are mended in the RTL first.
set far_miss [expr {-0.15 * [get_property [get_clocks clk] period]}]
report_checks -slack_max $far_miss -group_path_count 50 -format end > $reports/synth_far_misses.rpt
puts "synth: paths below $far_miss ps in $reports/synth_far_misses.rpt"
write_netlist $netlist
puts "synth: wrote $netlist"
