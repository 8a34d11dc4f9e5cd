source [file join [file dirname [info script]] settings.tcl]

foreach lef $lefs {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# about 570 pixels across the die
set resolution 3.0

# The congestion map needs global routes, which a DEF does not keep: the placed
# design is routed again here with the flow's layers and adjustments.
if {$::env(IMAGE_KIND) eq "congestion"} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  global_route -allow_congestion
}

proc draw {} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/TopMetal2" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  if {$::env(IMAGE_KIND) eq "congestion"} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Heat Maps/*" visible false
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  }
  if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
    foreach pattern $::env(IMAGE_HIGHLIGHT) {
      select -type Inst -name $pattern -highlight 0
    }
  }
  # Nets to show stand alone: the other wires and the grid are hidden.
  if {[info exists ::env(IMAGE_HIGHLIGHT_NETS)]} {
    foreach kind {Signal Clock Power Ground Reset Tie Scan Analog} {
      catch {gui::set_display_controls "Nets/$kind" visible false}
    }
    foreach name $::env(IMAGE_HIGHLIGHT_NETS) {
      select -type Net -name $name -highlight 1
    }
  }
  save_image -resolution $::resolution $::env(IMAGE_PNG)
}

gui::show draw false
