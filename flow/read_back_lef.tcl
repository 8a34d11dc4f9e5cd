source [file join [file dirname [info script]] settings.tcl]

set views $::env(VIEW_DIR)
set folder $::env(READBACK_DIR)
file mkdir $folder

# an empty design with the kit's technology and cells, then the abstract
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $views/$design.lef

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "lef: no macro $design in $views/$design.lef"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set failures {}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# outline frozen at RTL freeze
set frozen_width [expr {round($die_ratio * $frozen_die_height * $dbu)}]
set frozen_height [expr {round($frozen_die_height * $dbu)}]
if {$width != $frozen_width || $height != $frozen_height} {
  lappend failures [format "size %.2f x %.2f um, frozen outline %.2f x %.2f um" [microns $width] [microns $height] \
    [microns $frozen_width] [microns $frozen_height]]
}
if {[$master getType] ne "BLOCK"} {
  lappend failures "class [$master getType], not BLOCK"
}

# obstructions on the block's own layers only, TopMetal2 left to the chip
set block_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set obstructed {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni $block_layers} {
    lappend failures "obstruction on $layer"
  }
  lappend obstructed $layer
}
foreach layer $block_layers {
  if {$layer ni $obstructed} {
    lappend failures "no obstruction on $layer"
  }
}

# edges and layers of the signal pins, as the integration notes give them
set pin_rules {
  {ddc_*} west Metal3
  {s_axil_* core_clk axi_clk core_rst_n axi_rst_n test_mode scan_en scan_in* scan_out*} west Metal3
  {chan_*} east Metal3
  {fb_in_*} north Metal4
  {fb_out_*} south Metal4
}
set pins {}
set centers {}
set matched {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {![llength $boxes]} {
    lappend failures "pin $name has no shape"
    continue
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name $boxes
    continue
  }
  lappend pins "$name [string tolower [$mterm getIoType]]"

  set rule {}
  foreach {patterns edge layer} $pin_rules {
    if {[matches $name $patterns]} {
      set rule [list $edge $layer]
      dict incr matched $patterns
      break
    }
  }
  if {![llength $rule]} {
    lappend failures "pin $name has no stated edge"
    continue
  }
  lassign $rule edge layer
  foreach box $boxes {
    set on [[$box getTechLayer] getName]
    switch $edge {
      west { set touches [expr {[$box xMin] == 0}] }
      east { set touches [expr {[$box xMax] == $width}] }
      north { set touches [expr {[$box yMax] == $height}] }
      south { set touches [expr {[$box yMin] == 0}] }
    }
    if {$on ne $layer || !$touches} {
      lappend failures [format "pin %s on %s at %.2f %.2f %.2f %.2f um, stated: %s edge, %s" $name $on \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $edge $layer]
    }
  }
  set box [lindex $boxes 0]
  dict set centers $name [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}
foreach {patterns edge layer} $pin_rules {
  if {![dict exists $matched $patterns]} {
    lappend failures "no pin matches $patterns"
  }
}

# the stream input lies below the register port and the other west pins
set stream_top 0.0
set others_bottom [microns $height]
dict for {name center} $centers {
  set y [lindex $center 1]
  if {[matches $name [lindex $pin_rules 0]]} {
    set stream_top [expr {max($stream_top, $y)}]
  } elseif {[matches $name [lindex $pin_rules 3]]} {
    set others_bottom [expr {min($others_bottom, $y)}]
  }
}
if {$stream_top >= $others_bottom} {
  lappend failures [format "ddc_* reach y %.2f um, the other west pins start at %.2f um" $stream_top $others_bottom]
}

# channel output within 120 um of mid-height
dict for {name center} $centers {
  if {[string match chan_* $name] && abs([lindex $center 1] - [microns $height] / 2.0) > 120.0} {
    lappend failures [format "pin %s at y %.2f um, more than 120 um from mid-height" $name [lindex $center 1]]
  }
}

# frame bus: north pins 1.92 um apart, each south pin at the x of its north pin
set north {}
foreach bus {fb_in_data fb_in_side} {
  foreach name [lsort -dictionary [dict keys $centers "$bus\\\[*"]] {
    lappend north [lindex [dict get $centers $name] 0]
    set south [string map {fb_in fb_out} $name]
    if {![dict exists $centers $south]} {
      lappend failures "no pin $south"
    } elseif {[lindex [dict get $centers $south] 0] != [lindex [dict get $centers $name] 0]} {
      lappend failures [format "%s at x %.2f um, %s at x %.2f um" $name [lindex [dict get $centers $name] 0] \
        $south [lindex [dict get $centers $south] 0]]
    }
  }
}
foreach left [lrange $north 0 end-1] right [lrange $north 1 end] {
  if {abs($right - $left - 1.92) > 0.001} {
    lappend failures [format "frame bus pins at x %.2f and %.2f um, not 1.92 um apart" $left $right]
  }
}

# supply straps: TopMetal1, 2.2 um wide, upright, each supply every 100 um
foreach supply {VDD VSS} {
  if {![dict exists $supplies $supply]} {
    lappend failures "no pin $supply"
    continue
  }
  set xs {}
  foreach box [dict get $supplies $supply] {
    set on [[$box getTechLayer] getName]
    set strap [expr {[$box xMax] - [$box xMin]}]
    if {$on ne "TopMetal1" || $strap != round(2.2 * $dbu) || [$box yMax] - [$box yMin] <= $strap} {
      lappend failures [format "%s shape on %s at %.2f %.2f %.2f %.2f um" $supply $on \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
    lappend xs [$box xMin]
  }
  set xs [lsort -integer $xs]
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    if {$right - $left != round(100.0 * $dbu)} {
      lappend failures [format "%s straps at x %.2f and %.2f um, not 100 um apart" $supply [microns $left] [microns $right]]
    }
  }
}

# pin list for the other views' read-back
set out [open $folder/lef_pins.txt w]
puts $out [join [lsort $pins] \n]
close $out

foreach failure [lrange $failures 0 19] {
  puts "lef: FAIL $failure"
}
if {[llength $failures] > 20} {
  puts "lef: FAIL and [expr {[llength $failures] - 20}] more"
}
if {[llength $failures]} {
  puts "lef: [llength $failures] mismatches"
  exit 1
}
puts [format "lef: PASS, %d signal pins on their edges and layers, %.2f x %.2f um, obstructions on %s" \
  [llength $pins] [microns $width] [microns $height] [join $block_layers {, }]]
