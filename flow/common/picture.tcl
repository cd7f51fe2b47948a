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
if {[info exists ::env(ECO_FAST_LEF)]} {
  read_lef $::env(ECO_FAST_LEF)
}
if {[info exists ::env(BLOCK_DIR)]} {
  read_lef [file join $::env(BLOCK_DIR) rcf_fit.lef]
}
read_def [file join $level_dir $stage.def]

# Draw every layer at 0.1 um a pixel, or at a given width
# The viewer takes no display controls outside its window, so the picture
# shows its default layers and nets.
if {[info exists ::env(PICTURE_OUT)]} {
  set image $::env(PICTURE_OUT)
  save_image -width $::env(PICTURE_WIDTH) $image
} else {
  set image [file join $level_dir reports $::env(LEVEL)_$stage.png]
  save_image -resolution 0.1 $image
}
puts "picture: $image"
