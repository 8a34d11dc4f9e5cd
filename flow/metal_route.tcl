source [file join [file dirname [info script]] setup.tcl]

# A scratch session from the patched DEF: every net that the change did not
# touch is held as special wiring, so that the router sees its shapes as
# fixed and routes the touched nets alone. The router otherwise reroutes
# neighbours too, whatever their wire type.
foreach lef $lefs {
  read_lef $lef
}
read_def $results/metal/$design.def
set block [ord::get_db_block]

set touched {}
set file [open $results/metal/touched_nets.txt]
foreach line [split [read $file] \n] {
  if {$line ne ""} {
    dict set touched $line 1
  }
}
close $file

# The pins of the spare and revision cells were open in release 1.3, so
# its router ran other nets over them. A net with wire or via on Metal1 or
# Metal2 over such a pin is routed again too, or the pin has no access.
set margin 300
set pin_boxes {}
foreach name [dict keys $touched] {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {[string match u_spare* $inst_name] || [string match u_regs.u_revision* $inst_name]} {
      set box [$iterm getBBox]
      lappend pin_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
}

proc overlaps {x0 y0 x1 y1} {
  foreach box $::pin_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set freed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set box [$wire getBBox]
  if {![overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set low [[[$shape getTechVia] getBottomLayer] getName]
    } else {
      set low [[$shape getTechLayer] getName]
    }
    if {$low in {Metal1 Metal2} && [overlaps [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      lappend freed [$net getName]
      odb::dbWire_destroy $wire
      break
    }
  }
}
foreach name $freed {
  dict set touched $name 1
}
puts "metal_route: [llength $freed] nets over the spare pins routed again: [lsort $freed]"
set report [open $results/metal/routed_nets.txt w]
puts $report [join [lsort [dict keys $touched]] \n]
close $report

set held 0
set shapes 0
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "metal_route: [$net getName] has a via that is not the technology's"
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "metal_route: $held nets held with $shapes shapes, [dict size $touched] nets to route"

set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
source $::env(FLOW_ESTIMATES)

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -verbose -congestion_report_file $results/metal/congestion.rpt

detailed_route -output_drc $results/metal/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
# only the routed nets are taken from here: the held ones drop their copies
foreach net $held_nets {
  $net destroySWires
  $net clearSpecial
}
write_def $results/metal/routed_nets.def
