source [file join [file dirname [info script]] settings.tcl]

foreach lef $lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros, pins and the top straps; the rails and the lower metals would hide the cells
proc draw {} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/Metal5" visible true
  gui::set_display_controls "Layers/TopMetal1" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Blockages/*" visible true
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
}

gui::show draw false
