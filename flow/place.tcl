source [file join [file dirname [info script]] setup.tcl]

read_db $results/pdn/$design.odb
read_constraints
set_routing_layers -signal [join $signal_layers -]

# global placement
global_placement -timing_driven -density 0.70

# The revision pairs go side by side into one row at the ID read, where no
# fixed cell lies, and stay there.
if {[info exists revision_prefix]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pairs {}
  set loads {}
  for {set bit 0} {$bit < 8} {incr bit} {
    foreach side {high low} {
      set inst NULL
      foreach candidate [$block getInsts] {
        if {[string map {\\ {}} [$candidate getName]] eq "$revision_prefix.g_bit\[$bit\].u_$side"} {
          set inst $candidate
        }
      }
      if {$inst eq "NULL"} {
        error "place: no revision cell for bit $bit, $side"
      }
      lappend pairs $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
              lappend loads [$load getInst]
            }
          }
        }
      }
    }
  }
  if {[llength $loads] != 8} {
    error "place: [llength $loads] loads on the revision bits, not 8"
  }
  set sum_x 0
  set sum_y 0
  foreach inst $loads {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set width 0
  foreach inst $pairs {
    incr width [[$inst getMaster] getWidth]
  }

  # nearest row span clear of fixed cells and keep-outs
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      set box [$inst getBBox]
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set target_x [expr {$sum_x / 8 - $width / 2}]
  set target_y [expr {$sum_y / 8}]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {max([$box xMin], min([$box xMax] - $width, $target_x))}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    if {$x + $width > [$box xMax]} {
      continue
    }
    set y [$box yMin]
    set height [expr {[$box yMax] - $y}]
    set clear 1
    foreach other $fixed {
      lassign $other x1 y1 x2 y2
      if {$x < $x2 && $x + $width > $x1 && $y < $y2 && $y + $height > $y1} {
        set clear 0
        break
      }
    }
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$clear && ($best eq {} || $distance < [lindex $best 0])} {
      set best [list $distance $x $y [$row getOrient]]
    }
  }
  if {$best eq {}} {
    error "place: no row for the revision cells"
  }
  lassign $best distance x y orient
  foreach inst $pairs {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
  puts [format "place: revision cells at %.2f %.2f, %.1f um from the centre of their loads" \
    [expr {double([lindex $best 1]) / $dbu}] [expr {double($y) / $dbu}] [expr {double($distance) / $dbu}]]
}
save_stage global_place

# a buffer at every port, so that no port meets logic directly
buffer_ports -inputs -outputs

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
save_stage place

# timing on the legal places
estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]
report_stage place

# congestion estimate from a global route with the router's layer adjustments
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -verbose -congestion_report_file $results/place/congestion.rpt
