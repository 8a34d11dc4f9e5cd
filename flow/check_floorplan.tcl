source [file join [file dirname [info script]] settings.tcl]

foreach lef $lefs {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "ok   $message"
}
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set grid [$tech getManufacturingGrid]
proc um {value} {
  return [expr {$value / $::dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# outline
check {[$die xMin] == 0 && [$die yMin] == 0} "die at the origin"
check {abs($die_ux / $die_uy - $die_ratio) < 1e-4} [format "die %.2f x %.2f um, ratio %.5f" $die_ux $die_uy [expr {$die_ux / $die_uy}]]
foreach {name margin step} [list west $core_lx $site_width south $core_ly $row_height \
    east [expr {$die_ux - $core_ux}] $site_width north [expr {$die_uy - $core_uy}] $row_height] {
  check {$margin >= $core_margin - 1e-6 && $margin < $core_margin + $step} [format "core inset %.2f um on the %s" $margin $name]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set used [expr {100.0 * ($cell_area + $macro_area) / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]
if {$stage eq "floorplan"} {
  check {abs($used - 100.0 * $utilization) <= 1.0} [format "utilization %.2f %% at the floorplan" $used]
} else {
  puts [format "note utilization %.2f %% after %s" $used $stage]
}

# macros: place, orientation, grid and keep-outs
set boxes {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
proc covered {lx ly ux uy} {
  foreach box $::boxes {
    lassign $box bx by bux buy
    if {$bx <= $lx + 1e-6 && $by <= $ly + 1e-6 && $bux >= $ux - 1e-6 && $buy >= $uy - 1e-6} {
      return 1
    }
  }
  return 0
}

set placed {}
foreach entry $macros {
  lassign $entry name master corner orientation
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "$name.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] instances of $master under $name"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set lx [um [$box xMin]]
  set ly [um [$box yMin]]
  set ux [um [$box xMax]]
  set uy [um [$box yMax]]
  lappend placed [list $name $lx $ly $ux $uy]
  switch $corner {
    south_west {
      set at [expr {abs($lx - $core_lx) < 1e-6 && abs($ly - $core_ly) < 1e-6}]
      set even_uy $uy
    }
    stack {
      set channel [expr {$ly - $even_uy}]
      set at [expr {abs($lx - $core_lx) < 1e-6 && $channel >= $delay_channel && $channel < $delay_channel + $row_height}]
    }
    north_east {
      set at [expr {abs($ux - $core_ux) < 1e-6 && abs($uy - $core_uy) < 1e-6}]
    }
    south_east {
      set at [expr {abs($ux - $core_ux) < 1e-6 && abs($ly - $core_ly) < 1e-6}]
    }
  }
  check {$at} [format "%s in the %s place, %.3f %.3f" $name $corner $lx $ly]
  check {[$inst getOrient] eq $orientation} "$name $orientation, pins towards the logic"
  check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name fixed"
  check {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0} "$name on the manufacturing grid"
  set south $halo_side
  set north $halo_side
  if {$orientation eq "R0"} {
    set south $halo_pin_edge
  } else {
    set north $halo_pin_edge
  }
  check {[covered [expr {max($core_lx, $lx - $halo_side)}] [expr {max($core_ly, $ly - $south)}] \
    [expr {min($core_ux, $ux + $halo_side)}] [expr {min($core_uy, $uy + $north)}]]} "$name keep-out"
}
for {set i 0} {$i < [llength $placed]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $placed]} {incr j} {
    lassign [lindex $placed $i] a alx aly aux auy
    lassign [lindex $placed $j] b blx bly bux buy
    check {$aux <= $blx || $bux <= $alx || $auy <= $bly || $buy <= $aly} "$a clear of $b"
  }
}

# the frame bus crosses where no macro lies
set bus_lx 1e9
set bus_ux -1e9

# pins: edge, span and layer
set pins [dict create]
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    fail "[$bterm getName] has [llength $bpins] pins"
    continue
  }
  set boxes_of [[lindex $bpins 0] getBoxes]
  set box [lindex $boxes_of 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set layer [[$box getTechLayer] getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  dict set pins [$bterm getName] [list $x $y $layer]
}
set edge_tolerance 1.0
proc on_edge {edge x y} {
  switch $edge {
    west {return [expr {$x <= $::edge_tolerance}]}
    east {return [expr {$x >= $::die_ux - $::edge_tolerance}]}
    south {return [expr {$y <= $::edge_tolerance}]}
    north {return [expr {$y >= $::die_uy - $::edge_tolerance}]}
  }
}

set even_box [lindex $placed 0]
set odd_box [lindex $placed 1]
set table_box [lindex $placed 2]
set channel_ly [lindex $even_box 4]
set channel_uy [lindex $odd_box 2]
set stack_uy [lindex $odd_box 4]
set band_lx [lindex $even_box 3]
set band_ux [lindex $table_box 1]
set east_lo [expr {$die_uy / 2.0 - $east_pin_span / 2.0}]
set east_hi [expr {$die_uy / 2.0 + $east_pin_span / 2.0}]

set groups [list \
  west $west_north_pins $stack_uy $die_uy $pin_layer_side \
  west $west_channel_pins $channel_ly $channel_uy $pin_layer_side \
  east $east_pins $east_lo $east_hi $pin_layer_side \
  north {fb_in_*} $band_lx $band_ux $pin_layer_top \
  south {fb_out_*} $band_lx $band_ux $pin_layer_top]
set seen {}
foreach {edge patterns lo hi layer} $groups {
  set count 0
  set wrong {}
  dict for {name pin} $pins {
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match || $name in $seen} {
      continue
    }
    lappend seen $name
    incr count
    lassign $pin x y pin_layer
    set along [expr {$edge in {west east} ? $y : $x}]
    if {![on_edge $edge $x $y] || $along < $lo || $along > $hi || $pin_layer ne $layer} {
      lappend wrong $name
    }
  }
  check {$count > 0 && [llength $wrong] == 0} [format "%d pins %s on the %s edge between %.1f and %.1f um on %s%s" \
    $count $patterns $edge $lo $hi $layer [expr {[llength $wrong] ? ", not [lrange $wrong 0 4]" : ""}]]
}
set stray {}
foreach name [dict keys $pins] {
  if {$name ni $seen} {
    lappend stray $name
  }
}
check {[llength $stray] == 0} "every signal pin in a group[expr {[llength $stray] ? ", not [lrange $stray 0 4]" : ""}]"

# each frame bus output at its input's x
set bad {}
set bits 0
dict for {name pin} $pins {
  if {[regsub {^fb_in_} $name fb_out_ out]} {
    incr bits
    if {![dict exists $pins $out] || abs([lindex [dict get $pins $out] 0] - [lindex $pin 0]) > 1e-6} {
      lappend bad $name
    }
  }
}
check {$bits == 144 && [llength $bad] == 0} "$bits frame bus bits out at the x of their inputs[expr {[llength $bad] ? ", not [lrange $bad 0 4]" : ""}]"

# frame bus stages at their own edge
if {$stage ne "floorplan"} {
  foreach {prefix edge} $frame_bus_stages {
    set far {}
    set count 0
    foreach inst [$block getInsts] {
      if {[string match "${prefix}*" [$inst getName]]} {
        incr count
        set box [$inst getBBox]
        set depth [expr {$edge eq "north" ? $core_uy - [um [$box yMin]] : [um [$box yMax]] - $core_ly}]
        if {$depth > $frame_bus_depth + 1e-6} {
          lappend far [$inst getName]
        }
      }
    }
    check {$count > 0 && [llength $far] == 0} "$count registers of $prefix within $frame_bus_depth um of the $edge edge"
  }
}

# layers: signals on Metal2 to Metal5, the grid on Metal1, Metal4 (SRAM pins), Metal5 and TopMetal1
lassign $signal_layers low high
# each release's own limits, which the make include names
set limits [open $::env(CHECK_LIMITS)]
set top_limit ""
foreach line [split [read $limits] \n] {
  regexp {^top_layer\s*=\s*"([^"]+)"} $line -> top_limit
}
close $limits
check {$high eq $top_limit} "signal layers $low to $high, top as the specification's $top_limit"
set low_level [[$tech findLayer $low] getRoutingLevel]
set high_level [[$tech findLayer $high] getRoutingLevel]
set outside {}
set supply_layers {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          lappend supply_layers [[$sbox getTechLayer] getName]
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  # Decoded path by path: a point after a point, a junction or a via ends a
  # segment on the current layer, and a patch counts on its own layer. A via
  # lands on Metal1 pins without a Metal1 segment.
  $decoder begin $wire
  set points 0
  set used {}
  while {[set op [$decoder next]] != 12} {
    switch -- $op {
      0 - 2 - 3 { set points 0 }
      1 - 6 - 7 { set points 1 }
      4 - 5 {
        if {$points > 0} {
          lappend used [$decoder getLayer]
        }
        incr points
      }
      8 { lappend used [$decoder getLayer] }
    }
  }
  foreach layer [lsort -unique $used] {
    set level [$layer getRoutingLevel]
    if {$level > 0 && ($level < $low_level || $level > $high_level)} {
      lappend outside [$net getName]
      break
    }
  }
}
check {[llength $outside] == 0} "signal wires on $low to $high[expr {[llength $outside] ? ", not [lrange $outside 0 4]" : ""}]"
set supply_layers [lsort -unique $supply_layers]
if {$stage ne "floorplan"} {
  check {$supply_layers eq {Metal1 Metal5 TopMetal1}} "grid on [join $supply_layers {, }]"
}

# scan: every register a scan flop, and once stitched, eight chains through all of them
set twins [dict values $scan_twins]

# Spares that a metal change put to use, from its report, count as logic.
# The report names them without escapes and the database with them, so both
# sides are compared with the backslashes taken off.
set used_spares {}
if {[info exists ::env(CHECK_USED_SPARES)]} {
  set file [open $::env(CHECK_USED_SPARES)]
  foreach line [lrange [split [read $file] \n] 1 end] {
    if {$line ne ""} {
      lappend used_spares [string map {\\ {}} [lindex [split $line \t] 0]]
    }
  }
  close $file
  if {[llength $used_spares] == 0} {
    error "check_floorplan: no used spares in $::env(CHECK_USED_SPARES)"
  }
}
set flops {}
set plain {}
set spares {}
set used_found {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set plain_name [string map {\\ {}} [$inst getName]]
  if {$plain_name in $used_spares} {
    lappend used_found $plain_name
    if {[$master getName] in $twins} {
      lappend flops $inst
    }
  } elseif {[string match u_spare* [$inst getName]] && ([$master getName] in $twins || [$master getName] eq $clock_gate)} {
    lappend spares $inst
  } elseif {[$master getName] in $twins} {
    lappend flops $inst
  } elseif {[$master isSequential] && ![$master isBlock] && [$master getName] ni [list $clock_gate sg13g2_dllrq_1]} {
    lappend plain [$inst getName]
  }
}
if {$stage ne "floorplan"} {
  check {[llength $flops] > 0 && [llength $plain] == 0} "[llength $flops] scan flops, [llength $plain] other registers"
}
if {[llength $used_spares] > 0} {
  set used_missing {}
  foreach name $used_spares {
    if {$name ni $used_found} {
      lappend used_missing $name
    }
  }
  check {[llength $used_missing] == 0} "[llength $used_found] used spares found in the layout[expr {[llength $used_missing] ? ", not [lrange $used_missing 0 4]" : ""}]"
}

# Spare flip-flops and clock gates stay out of the chains until a metal change
# uses them, so each must have its clock, data, scan and enable pins on a
# tie-low cell and its reset on a tie-high cell.
proc tie_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    set master [[[$other getInst] getMaster] getName]
    if {[$other isOutputSignal] && [string match sg13g2_tie* $master]} {
      return $master
    }
  }
  return ""
}

set untied {}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set tie [expr {$pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    if {[tie_of $iterm] ne $tie} {
      lappend untied [$inst getName]/$pin
    }
  }
}
if {[llength $spares] > 0} {
  check {[llength $untied] == 0} "[llength $spares] spare flops and clock gates tied off and left out of the chains[expr {[llength $untied] ? ", not [lrange $untied 0 4]" : ""}]"
}

proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD" || ($master eq "sg13g2_dllrq_1" && $pin eq "D")} {
      lappend found $iterm
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] || [string match sg13g2_inv_* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

set stitched 0
foreach inst $flops {
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stage ne "floorplan" && $stitched > 0} {
  set on_chain 0
  for {set index 0} {$index < 8} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set last ""
    set broken ""
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        if {[reaches_port $net "scan_out\[$index\]"]} {
          break
        }
        set broken "[llength $loads] scan loads after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
        break
      }
      set inst [[lindex $loads 0] getInst]
      if {[[$inst getMaster] getName] in $twins} {
        incr length
        set last $inst
      }
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        set broken "open output of [$inst getName]"
        break
      }
    }
    check {$broken eq "" && $length > 0} "chain $index: $length flops$broken"
    if {$last ne ""} {
      check {![regexp {stage1_q} [$last getName]]} "chain $index ends on [$last getName], no synchronizer's first stage"
    }
    incr on_chain $length
  }
  check {$on_chain == [llength $flops]} "$on_chain of [llength $flops] scan flops on the chains"
} elseif {$stage ne "floorplan"} {
  puts "note chains not stitched yet"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failed on $::env(CHECK_DEF)"
  exit 1
}
puts "check_floorplan: all passed on $::env(CHECK_DEF)"
