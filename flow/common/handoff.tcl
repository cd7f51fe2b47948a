# Hand-off views of a level

source [file join $::env(FLOW_ROOT) common kit.tcl]

set database [flow_setting HANDOFF_DB]
set view_dir [flow_setting HANDOFF_VIEW_DIR]
set mode [flow_setting HANDOFF_MODE none]
set corner [expr {$mode eq "none" ? [flow_setting HANDOFF_CORNER] : "slow"}]
file mkdir $view_dir

# Read the final database at one corner
# The ECO may have used super-low-Vt cells.
read_db $database
read_kit_libs $corner
set fast_vt_libs [flow_setting ECO_FAST_[string toupper $corner]_LIBS none]
if {$fast_vt_libs ne "none"} {
  foreach lib $fast_vt_libs {
    read_liberty $lib
  }
}
set_kit_parasitics
set ::clock_tree_built 1

if {$mode ne "none"} {
  # Write the constraints of one mode
  # The port budgets refer to the register nearest the mean clock arrival,
  # which is measured on the slow corner's extracted wires.
  read_spef [file join $view_dir ${level}_slow.spef]
  read_sdc [file join [file dirname [flow_setting SDC_FILE]] $mode.sdc]
  write_sdc -no_timestamp [file join $view_dir ${level}_$mode.sdc]
  puts "handoff: wrote the $mode constraints of $level"
} else {
  # Extract the routed wires
  # The kit has a single RC corner, but the extraction depends on the Liberty
  # that is read, so each corner writes its own SPEF. The last digits of some
  # values differ between corners. The SPEF is read back for timing, so that
  # the model sees the same wires as the file.
  extract_parasitics -ext_model_file [flow_setting RCX_RULES]
  set spef [file join $view_dir ${level}_$corner.spef]
  write_spef $spef
  read_spef $spef

  # Read the flow constraints without driving cells
  # A driving cell on the clock port would be counted into every arc of the
  # model. The command is swapped out for the whole read, so the files that
  # the SDC sources are covered as well.
  set driving_cells 0
  rename set_driving_cell kept_set_driving_cell
  proc set_driving_cell {args} {
    incr ::driving_cells
  }
  read_sdc [flow_setting SDC_FILE]
  rename set_driving_cell {}
  rename kept_set_driving_cell set_driving_cell
  set_propagated_clock [all_clocks]
  puts "handoff: $driving_cells set_driving_cell commands left out"

  # Keep the constraints that the model is written from
  set model_sdc [file join $level_dir ${level}_${corner}_model.sdc]
  write_sdc -no_timestamp $model_sdc
  set model_constraints [read [set file [open $model_sdc]]]
  close $file
  if {[string first set_driving_cell $model_constraints] >= 0} {
    error "handoff: $model_sdc still sets a driving cell"
  }

  # Write the timing model of this corner
  write_timing_model -library_name ${level}_$corner -cell_name $level \
    [file join $view_dir ${level}_$corner.lib]

  # Write the abstract, the netlist and the DEF for the GDS once
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $view_dir $level.lef]
    write_verilog [file join $view_dir $level.v]
    write_def [file join $level_dir $level.def]
  }
  puts "handoff: wrote the $corner views of $level"
}
