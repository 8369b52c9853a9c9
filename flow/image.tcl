# -----------------------------------------------------------------------------
# image.tcl : picture of a stage's layout
# -----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

set stage $::env(STAGE)
read_libraries
read_def [stage_dir $stage]/$design.def

gui::set_display_controls "Instances/StdCells" visible true
gui::set_display_controls "Misc/Instances/names" visible false

# Placed stages are shown without the grid, so that the cells can be seen
if {$stage in {gplace place}} {
  foreach layer {Metal5 TopMetal1 TopVia1 Via4} {
    gui::set_display_controls "Layers/$layer" visible false
  }
}
set resolution 1.5
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
set picture [stage_dir $stage]/$design.png
if {[info exists ::env(IMAGE_FILE)]} {
  set picture $::env(IMAGE_FILE)
}
save_image -resolution $resolution $picture
