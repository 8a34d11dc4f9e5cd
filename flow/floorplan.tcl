source [file join [file dirname [info script]] setup.tcl]

foreach lef $lefs {
  read_lef $lef
}
read_verilog $::env(FLOW_NETLIST)
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc on_grid {value} {
  set step [expr {double($::grid) / $::dbu}]
  return [expr {round($value / $step) * $step}]
}

# outline from the synthesized areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# die width = ratio x height, core = die less the margin, rounded inwards to whole sites and rows
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set m $core_margin
set a $die_ratio
set b [expr {2.0 * $m * ($a + 1.0)}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $a * (4.0 * $m * $m - $core_target))) / (2.0 * $a)}]
set die_height [expr {floor($die_height * 50.0) / 50.0}]
if {[info exists frozen_die_height]} {
  set die_height $frozen_die_height
}
while 1 {
  set die_width [on_grid [expr {$a * $die_height}]]
  set core_lx [expr {ceil($m / $site_width) * $site_width}]
  set core_ly [expr {ceil($m / $row_height) * $row_height}]
  set sites [expr {int(floor(($die_width - $m - $core_lx) / $site_width + 1e-9))}]
  set rows [expr {int(floor(($die_height - $m - $core_ly) / $row_height + 1e-9))}]
  set core_area [expr {$sites * $site_width * $rows * $row_height}]
  if {$core_area >= $core_target || [info exists frozen_die_height]} {
    break
  }
  set die_height [expr {$die_height + 0.02}]
}
set core_ux [expr {$core_lx + $sites * $site_width}]
set core_uy [expr {$core_ly + $rows * $row_height}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, core %.0f um2, utilization %.2f %%" \
  $cell_area $macro_area $die_width $die_height $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site CoreSite

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# macros by master and hierarchical name
proc find_macro {name master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "$name.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master under $name"
  }
  return [lindex $found 0]
}

set bank_height 0.0
foreach entry $macros {
  lassign $entry name master corner orientation
  set inst [find_macro $name $master]
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  switch $corner {
    south_west {
      set x $core_lx
      set y $core_ly
      set bank_height $height
    }
    stack {
      # bottom edge on a row boundary, the channel rounded up to it
      set x $core_lx
      set y [expr {$core_ly + ceil(($bank_height + $delay_channel) / $row_height) * $row_height}]
    }
    north_east {
      set x [expr {$core_ux - $width}]
      set y [expr {$core_uy - $height}]
    }
    south_east {
      set x [expr {$core_ux - $width}]
      set y $core_ly
    }
  }
  set x [on_grid $x]
  set y [on_grid $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] $orientation $x $y]

  # signal pins lie on the master's south edge, so MX turns them north
  set ux [expr {$x + $width}]
  set uy [expr {$y + $height}]
  set south $halo_side
  set north $halo_side
  if {$orientation eq "R0"} {
    set south $halo_pin_edge
  } else {
    set north $halo_pin_edge
  }
  set region [list [expr {max($core_lx, $x - $halo_side)}] [expr {max($core_ly, $y - $south)}] \
    [expr {min($core_ux, $ux + $halo_side)}] [expr {min($core_uy, $uy + $north)}]]
  create_blockage -region $region
}

cut_rows -halo_width_x $halo_side -halo_width_y $halo_side

# delay channel between the pin edges of the banks
set bank_master [lindex [lsearch -inline -index 0 $macros u_delay.u_bank_even] 1]
set even [find_macro u_delay.u_bank_even $bank_master]
set odd [find_macro u_delay.u_bank_odd $bank_master]
set channel_ly [expr {[microns [[$even getBBox] yMax]] + $halo_pin_edge}]
set channel_uy [expr {[microns [[$odd getBBox] yMin]] - $halo_pin_edge}]
set channel_ux [microns [[$even getBBox] xMax]]

# frame bus band: midway between the banks and the tables, pins a whole number of tracks apart
set table [find_macro u_fraction.u_table_0 $sram_1p]
set band_lx [expr {$channel_ux + $halo_side}]
set band_ux [expr {[microns [[$table getBBox] xMin]] - $halo_side}]
set track_pitch 0.48
set step [expr {round($frame_bus_pitch / $track_pitch) * $track_pitch}]
set bus_pins {}
foreach bus $frame_bus_ports {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${bus}\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> bit]} {
      lappend bits $bit
    }
  }
  foreach bit [lsort -integer $bits] {
    lappend bus_pins [list $bus $bit]
  }
}
set span [expr {([llength $bus_pins] - 1) * $step}]
set bus_x0 [expr {round((($band_lx + $band_ux) / 2.0 - $span / 2.0) / $track_pitch) * $track_pitch}]
set index 0
foreach pin $bus_pins {
  lassign $pin bus bit
  set x [expr {$bus_x0 + $index * $step}]
  set out [string map {fb_in fb_out} $bus]
  place_pin -pin_name "${bus}\[$bit\]" -layer $pin_layer_top -location [list $x $die_height] -force_to_die_boundary
  place_pin -pin_name "${out}\[$bit\]" -layer $pin_layer_top -location [list $x 0] -force_to_die_boundary
  incr index
}
puts [format "floorplan: frame bus %d bits from x %.2f to %.2f, %.2f um apart" \
  [llength $bus_pins] $bus_x0 [expr {$bus_x0 + $span}] $step]

# stage 1 under the north pins and stage 2 over the south pins, so that the crossing has the cycle between them
set bus_lx [expr {$bus_x0 - $frame_bus_depth / 2.0}]
set bus_ux [expr {$bus_x0 + $span + $frame_bus_depth / 2.0}]
foreach {prefix edge} $frame_bus_stages {
  if {$edge eq "north"} {
    set box [list $bus_lx [expr {$core_uy - $frame_bus_depth}] $bus_ux $core_uy]
  } else {
    set box [list $bus_lx $core_ly $bus_ux [expr {$core_ly + $frame_bus_depth}]]
  }
  set region [odb::dbRegion_create $block ${prefix}region]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region ${prefix}group]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "${prefix}*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "floorplan: no register matches $prefix"
  }
  puts [format "floorplan: %d registers of %s within %.1f %.1f %.1f %.1f" $members $prefix {*}$box]
}

# west and east pins by name
proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set stack_uy [microns [[$odd getBBox] yMax]]
set west_lo [expr {$stack_uy + $halo_side + 10.0}]
set west_hi [expr {$die_height - 20.0}]
set_io_pin_constraint -pin_names [ports_matching $west_north_pins] -region left:$west_lo-$west_hi
set_io_pin_constraint -pin_names [ports_matching $west_channel_pins] -region left:$channel_ly-$channel_uy
set east_mid [expr {$die_height / 2.0}]
set east_lo [expr {$east_mid - $east_pin_span / 2.0}]
set east_hi [expr {$east_mid + $east_pin_span / 2.0}]
set_io_pin_constraint -pin_names [ports_matching $east_pins] -region right:$east_lo-$east_hi
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_top -min_distance 2

# A release in a new outline keeps an earlier layout's order of the pins along
# the west and east edges: the placer's places for a group are dealt out in
# that order. The frame bus is placed in bit order above.
if {[info exists ::env(FLOW_PINS_ORDER_DEF)]} {
  set stream [open $::env(FLOW_PINS_ORDER_DEF)]
  set text [read $stream]
  close $stream
  regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> section
  set reference [dict create]
  foreach entry [regexp -all -inline {\n    - [^;]*;} $section] {
    if {[regexp {^\s*- (\S+) .*\+ (?:PLACED|FIXED) \( ([0-9]+) ([0-9]+) \) N ;$} $entry -> name x y]} {
      dict set reference $name [list $x $y]
    }
  }
  foreach patterns [list $west_north_pins $west_channel_pins $east_pins] {
    set names [ports_matching $patterns]
    set slots {}
    foreach name $names {
      if {![dict exists $reference $name]} {
        error "floorplan: no pin $name in $::env(FLOW_PINS_ORDER_DEF)"
      }
      set bpin [lindex [[$block findBTerm $name] getBPins] 0]
      set box [lindex [$bpin getBoxes] 0]
      lappend slots [list [$box yMin] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set slots [lsort -integer -index 0 $slots]
    set order [lsort -command [list apply {{reference a b} {
      expr {[lindex [dict get $reference $a] 1] - [lindex [dict get $reference $b] 1]}
    }} $reference] $names]
    foreach name $order slot $slots {
      set bterm [$block findBTerm $name]
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin {*}[lrange $slot 1 end]
      $bpin setPlacementStatus PLACED
    }
    puts [format "floorplan: %d pins of %s in the order of %s" [llength $names] [lindex $patterns 0] \
      $::env(FLOW_PINS_ORDER_DEF)]
  }
}

# A grade that drops into an earlier release's place takes that layout's pins,
# since the pin placer's choice follows the netlist.
if {[info exists ::env(FLOW_PINS_DEF)]} {
  set tech [ord::get_db_tech]
  set stream [open $::env(FLOW_PINS_DEF)]
  set text [read $stream]
  close $stream
  regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> section
  set copied 0
  foreach entry [regexp -all -inline {\n    - [^;]*;} $section] {
    if {![regexp {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)\s+\+ (?:PLACED|FIXED) \( ([0-9]+) ([0-9]+) \) N ;$} \
        $entry -> name layer x1 y1 x2 y2 x y]} {
      if {[string match "*USE POWER*" $entry] || [string match "*USE GROUND*" $entry]} {
        continue
      }
      error "floorplan: pin entry not understood: $entry"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "floorplan: no port $name for the pin of $::env(FLOW_PINS_DEF)"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus [expr {[string match "*FIXED*" $entry] ? "FIRM" : "PLACED"}]
    incr copied
  }
  if {$copied != [llength [$block getBTerms]]} {
    error "floorplan: $copied pins in $::env(FLOW_PINS_DEF) for [llength [$block getBTerms]] ports"
  }
  puts "floorplan: $copied pins as in $::env(FLOW_PINS_DEF)"
}

# Spare clusters, for metal-only changes: a grid over the core that keeps off
# the macros' keep-outs, the frame bus regions and the delay channel, and a row
# along the middle of the channel. Each cluster is two rows of fixed cells.
if {[info exists spare_grid]} {
  set spare_rows {
    {u_ff_0 u_ff_1 u_tiehi u_nand_0 u_nand_1 u_nand_2}
    {u_cg u_nor_0 u_nor_1 u_nor_2 u_inv_0 u_inv_1 u_mux u_xor u_aoi u_oai u_buf u_tielo_0 u_tielo_1 u_tielo_2 u_tielo_3}
  }
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^u_spare\\?\[([0-9]+)\\?\]\.(\w+)$} [$inst getName] -> index cell]} {
      dict set clusters $index $cell $inst
    }
  }

  set width 0.0
  foreach row $spare_rows {
    set row_width 0.0
    foreach cell $row {
      set row_width [expr {$row_width + [microns [[[dict get $clusters 0 $cell] getMaster] getWidth]]}]
    }
    set width [expr {max($width, $row_width)}]
  }
  set height [expr {[llength $spare_rows] * $row_height}]

  set keep_outs {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend keep_outs [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
    }
  }
  lappend keep_outs [list $core_lx $channel_ly [expr {$channel_ux + $halo_side}] $channel_uy]

  lassign $spare_grid columns grid_rows
  set pitch_x [expr {($core_ux - $core_lx) / $columns}]
  set pitch_y [expr {($core_uy - $core_ly) / $grid_rows}]
  set centers {}
  foreach x $spare_channel_x {
    lappend centers [list $x [expr {($channel_ly + $channel_uy) / 2.0}]]
  }
  for {set column 0} {$column < $columns} {incr column} {
    for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
      set x [expr {$core_lx + ($column + 0.5) * $pitch_x}]
      set y [expr {$core_ly + ($grid_row + 0.5) * $pitch_y}]
      set lx [expr {$x - $width / 2.0}]
      set ly [expr {$y - $height / 2.0}]
      set clear 1
      foreach box $keep_outs {
        lassign $box bx1 by1 bx2 by2
        if {$lx < $bx2 && $lx + $width > $bx1 && $ly < $by2 && $ly + $height > $by1} {
          set clear 0
        }
      }
      if {$clear} {
        lappend centers [list $x $y]
      }
    }
  }
  if {[llength $centers] != [dict size $clusters]} {
    error "floorplan: [llength $centers] places for [dict size $clusters] spare clusters"
  }

  # rows by their lower edge, for the orientation of each cell
  foreach row [$block getRows] {
    set row_orient([expr {[[$row getBBox] yMin]}]) [$row getOrient]
  }
  set index 0
  foreach center $centers {
    lassign $center x y
    set x0 [expr {round(($x - $width / 2.0 - $core_lx) / $site_width) * $site_width + $core_lx}]
    set y0 [expr {round(($y - $height / 2.0 - $core_ly) / $row_height) * $row_height + $core_ly}]
    set row_y $y0
    foreach row $spare_rows {
      set cell_x $x0
      foreach cell $row {
        set inst [dict get $clusters $index $cell]
        set y_dbu [expr {round($row_y * $dbu)}]
        if {![info exists row_orient($y_dbu)]} {
          error "floorplan: no row at y $row_y for spare cluster $index"
        }
        $inst setOrient $row_orient($y_dbu)
        $inst setLocation [expr {round($cell_x * $dbu)}] $y_dbu
        $inst setPlacementStatus FIRM
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_sdfrbpq* $master] && $master ne $clock_gate} {
          $inst setDoNotTouch 1
        }
        set cell_x [expr {$cell_x + [microns [[$inst getMaster] getWidth]]}]
      }
      set row_y [expr {$row_y + $row_height}]
    }
    foreach cell {u_tiehi u_tielo_0 u_tielo_1 u_tielo_2 u_tielo_3} {
      foreach iterm [[dict get $clusters $index $cell] getITerms] {
        if {[$iterm isOutputSignal]} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
    puts [format "floorplan: spare cluster %d at %.2f %.2f" $index $x0 $y0]
    incr index
  }
  puts [format "floorplan: %d spare clusters, %.2f x %.2f um each, grid %.1f x %.1f um" \
    $index $width $height $pitch_x $pitch_y]

  # revision cells and their nets stay as drawn; placement puts them at the ID read
  set revision_cells 0
  foreach inst [$block getInsts] {
    if {[string match "$revision_prefix.*" [string map {\\ {}} [$inst getName]]]} {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
      incr revision_cells
    }
  }
  if {$revision_cells != 16} {
    error "floorplan: $revision_cells revision cells, not 16"
  }
}

save_stage floorplan
