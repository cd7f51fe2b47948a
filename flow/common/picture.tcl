# Layout picture

foreach name {TECH_LEF LEVEL LEVEL_DIR} {
  if {![info exists ::env($name)]} {
    puts stderr "picture: $name is not set"
    exit 1
  }
}
set level_dir $::env(LEVEL_DIR)
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]

# Read the layout as DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
if {[info exists ::env(BLOCK_DIR)]} {
  read_lef [file join $::env(BLOCK_DIR) rcf_fit.lef]
}
read_def [file join $level_dir $stage.def]

# Draw cells, macros, pins and the upper power straps
set image [file join $level_dir reports $::env(LEVEL)_$stage.png]
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M2" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
save_image -resolution 0.1 $image
puts "picture: $image"
