# Kit and design loading

proc flow_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  error "flow setting $name is not set"
}

proc read_kit_lefs {} {
  read_lef [flow_setting TECH_LEF]
  foreach lef [concat [flow_setting CELL_LEFS] [flow_setting SRAM_LEFS]] {
    read_lef $lef
  }
  if {[info exists ::env(BLOCK_DIR)]} {
    read_lef [file join $::env(BLOCK_DIR) rcf_fit.lef]
  }
}

proc read_kit_libs {corner} {
  set libs [flow_setting [string toupper $corner]_LIBS]
  foreach lib [concat $libs [flow_setting SRAM_LIBS]] {
    read_liberty $lib
  }
  if {[info exists ::env(BLOCK_DIR)]} {
    read_liberty [file join $::env(BLOCK_DIR) rcf_fit_$corner.lib]
  }
}

proc set_kit_parasitics {} {
  source [flow_setting RC_TCL]
  # The kit's clock wire value (51 ohm/um) is far above that of M5, where the
  # tree is routed, so clock nets take M5's own values.
  set_wire_rc -clock -layer M5
}

# Level folders
set level      [flow_setting LEVEL]
set level_dir  [flow_setting LEVEL_DIR]
set report_dir [file join $level_dir reports]
file mkdir $report_dir

proc save_stage {stage} {
  global level_dir
  write_db [file join $level_dir $stage.odb]
  write_def [file join $level_dir $stage.def]
  write_verilog [file join $level_dir $stage.v]
  puts "flow: saved stage $stage"
}

proc load_stage {stage corner} {
  global level_dir
  read_db [file join $level_dir $stage.odb]
  read_kit_libs $corner
  read_sdc [flow_setting SDC_FILE]
  set_kit_parasitics
  set_dont_use [flow_setting PNR_DONT_USE]
  puts "flow: loaded stage $stage at the $corner corner"
}
