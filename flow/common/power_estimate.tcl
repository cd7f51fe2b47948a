# Power of a placed level, for the grid plan before routing
#
# Reads a stage at the typical corner with wires estimated from placement and
# reports total and leakage power at one toggle rate for every data net (in
# transitions per clock period, so the clock's rate counts) and the clocks'
# own rate. The figure is no sign-off figure: it serves to compare two
# placements of the same RTL at different clocks and Vt mixes, and the drop
# estimate scales a sign-off drop by that ratio (doc/design_review.rst, G1).

source [file join $::env(FLOW_ROOT) common kit.tcl]

set stage [flow_setting POWER_STAGE place]
set activity [flow_setting POWER_ACTIVITY 0.1]
read_kit_libs typical
set fast_vt [flow_setting ECO_FAST_TYPICAL_LIBS none]
if {$fast_vt ne "none"} {
  foreach lib $fast_vt {
    read_liberty $lib
  }
}
read_db [file join $level_dir $stage.odb]
read_sdc [flow_setting SDC_FILE]
set_kit_parasitics
estimate_parasitics -placement
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity

with_output_to_variable text {report_power}
set path [file join $report_dir ${stage}_power.rpt]
set file [open $path w]
puts $file "# power of $level at $stage, typical corner, activity $activity per clock period"
puts $file $text
close $file
puts $text
puts "flow: $path"
