source [file join [file dirname [info script]] settings.tcl]

foreach lef $lefs {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# about 570 pixels across the die
set resolution 3.0

# Units: the cells of each unit of IMAGE_UNITS (instance, tab, unit) go into
# a highlight group of their own. The GUI fixes the colour of each group, so
# the legend repeats it here. Units that sit side by side on the floorplan get
# colours far apart. Groups 5, 6, 9 and 14 are left out because they draw
# too dark on black or like another group, the small output unit takes the
# dark teal so that blue marks the self-test, and the clock tree, whose cells
# sit among every unit, takes the dark brown. The unit rest (fill, taps,
# antenna diodes, ties and unused spares) is not drawn.
if {$::env(IMAGE_KIND) eq "units"} {
  set unit_colours {
    u_input     {10 #bfff00}
    u_delay     {12 #ffc0cb}
    u_rotator   {4  #ff0000}
    u_pfb       {1  #ffff00}
    u_fft       {0  #00ff00}
    u_fraction  {2  #00ffff}
    u_output    {11 #008080}
    u_model     {3  #ff00ff}
    u_regs      {8  #ffa500}
    u_frame_bus {15 #40e0d0}
    clock_tree  {13 #8b4513}
    u_mbist     {7  #0000ff}
  }
  set net_colour {9 #ffffff}
  set net_group [lindex $net_colour 0]
  set block [ord::get_db_block]

  # The map and the report name cells without the backslashes that the
  # database keeps in escaped names, so names are compared without them.
  set unit_of {}
  set map [open $::env(IMAGE_UNITS)]
  set number 0
  while {[gets $map line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 2 || [lindex $fields 0] eq "" || [lindex $fields 1] eq ""} {
      error "images: $::env(IMAGE_UNITS) line $number is not instance, tab, unit: $line"
    }
    lassign $fields name unit
    if {$unit ne "rest" && ![dict exists $unit_colours $unit]} {
      error "images: unit $unit of $name has no colour"
    }
    dict set unit_of $name $unit
  }
  close $map

  # cells to mark, from a metal change's report of used spares (cell, tab, function)
  set spares {}
  if {[info exists ::env(IMAGE_SPARES)]} {
    set report [open $::env(IMAGE_SPARES)]
    foreach line [lrange [split [read $report] \n] 1 end] {
      if {$line ne ""} {
        lappend spares [string map {\\ {}} [lindex [split $line \t] 0]]
      }
    }
    close $report
    if {[llength $spares] == 0} {
      error "images: $::env(IMAGE_SPARES) names no cell"
    }
  }

  set unit_cells {}
  set unmapped {}
  set marked {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {$name in $spares} {
      lappend marked $inst
    }
    if {![dict exists $unit_of $name]} {
      lappend unmapped $name
      continue
    }
    set unit [dict get $unit_of $name]
    dict unset unit_of $name
    if {$unit ne "rest" && ![[$inst getMaster] isBlock]} {
      dict lappend unit_cells $unit [$inst getName]
    }
  }
  if {[llength $unmapped] > 0} {
    error "images: [llength $unmapped] cells of the layout are not in $::env(IMAGE_UNITS), first [lindex $unmapped 0]"
  }
  if {[dict size $unit_of] > 0} {
    error "images: [dict size $unit_of] cells of $::env(IMAGE_UNITS) are not in the layout, first [lindex [dict keys $unit_of] 0]"
  }
  set found [lmap inst $marked {string map {\\ {}} [$inst getName]}]
  foreach name $spares {
    if {$name ni $found} {
      error "images: $name of $::env(IMAGE_SPARES) is not in the layout"
    }
  }
}

# The congestion map needs global routes, which a DEF does not keep: the placed
# design is routed again here with the flow's layers and adjustments.
if {$::env(IMAGE_KIND) eq "congestion"} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  global_route -allow_congestion
}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Units: the die with a strip below it for the legend, 700 pixels wide as in
# the README, or at IMAGE_UM_PER_PIXEL where two layouts are drawn to one
# scale. Labels keep their size in pixels.
proc draw_units {} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Misc/Regions" visible false
  gui::set_display_controls "Misc/Instances/*" visible false

  dict for {unit cells} $::unit_cells {
    set group [lindex [dict get $::unit_colours $unit] 0]
    foreach name $cells {
      gui::highlight_inst $name $group
    }
  }

  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      add_label -position [centre $inst] -anchor center -size 10 -color white [regsub {\.u_macro$} [$inst getName] {}]
    }
  }
  foreach inst $::marked {
    add_label -position [centre $inst] -anchor center -size 12 -color white "+"
  }

  # nets that a metal change routed again, from its list (one name a line)
  set ::rerouted 0
  if {[info exists ::env(IMAGE_NETS)]} {
    set file [open $::env(IMAGE_NETS)]
    foreach name [split [read $file] \n] {
      if {$name ne ""} {
        select -type Net -name [string map {\\ {}} $name] -highlight $::net_group
        incr ::rerouted
      }
    }
    close $file
    if {$::rerouted == 0} {
      error "images: $::env(IMAGE_NETS) names no net"
    }
  }

  # legend: four entries a row under the die
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set entries {}
  dict for {unit colour} $::unit_colours {
    if {[dict exists $::unit_cells $unit]} {
      lappend entries [lindex $colour 1] \u25a0 $unit
    }
  }
  if {[llength $::marked] > 0} {
    lappend entries white + "used spare"
  }
  if {$::rerouted > 0} {
    lappend entries [lindex $::net_colour 1] \u2500 "rerouted net"
  }
  set column [expr {$width / 4}]
  set row 50.0
  set index 0
  foreach {colour symbol text} $entries {
    set x [expr {20.0 + ($index % 4) * $column}]
    set y [expr {-40.0 - ($index / 4) * $row}]
    add_label -position [list $x $y] -anchor center -size 14 -color $colour $symbol
    add_label -position [list [expr {$x + 25.0}] $y] -anchor "left center" -size 11 -color white $text
    incr index
  }
  set bottom [expr {-40.0 - (($index + 3) / 4) * $row}]
  set pixels 700
  if {[info exists ::env(IMAGE_UM_PER_PIXEL)]} {
    set pixels [expr {round(($width + 20) / $::env(IMAGE_UM_PER_PIXEL))}]
  }
  save_image -area [list -10 $bottom [expr {$width + 10}] [expr {$height + 10}]] -width $pixels $::env(IMAGE_PNG)
}

proc draw {} {
  if {$::env(IMAGE_KIND) eq "units"} {
    draw_units
    return
  }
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
