# Block abstract and timing views

source [file join $::env(FLOW_ROOT) common kit.tcl]

set corner [flow_setting VIEW_CORNER]
set stage [flow_setting VIEW_STAGE place]
set view_dir [flow_setting VIEW_DIR [file join $level_dir views]]
file mkdir $view_dir

# Drop driving cells from the constraints
# The model would else count the clock port's driver into every arc, which
# makes hold at the top read better than flat timing does. The command is
# replaced for the whole read, so files that the SDC sources are covered too.
set dropped_driving_cells 0
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {
  incr ::dropped_driving_cells
}

read_db [file join $level_dir $stage.odb]
read_kit_libs $corner
# The ECO may have used super-low-Vt cells
if {[info exists ::env(ECO_FAST_[string toupper $corner]_LIBS)]} {
  foreach lib $::env(ECO_FAST_[string toupper $corner]_LIBS) {
    read_liberty $lib
  }
}
# A routed stage has its tree, which the budgets then follow
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc [flow_setting SDC_FILE]
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell
puts "views: $dropped_driving_cells set_driving_cell commands left out"
set_kit_parasitics
if {$stage eq "place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file [flow_setting RCX_RULES]
}

# Write the views of this corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $level.lef]
}
write_timing_model -library_name ${level}_$corner -cell_name $level [file join $view_dir ${level}_$corner.lib]
puts "views: wrote the $corner views of $level"
