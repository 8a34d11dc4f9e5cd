source [file join [file dirname [info script]] timing.tcl]

read_corners {slow fast}
read_db $results/route/$design.odb
set ::clock_tree_built 1
read_modes
read_spef $results/route/$design.spef
report_slack recover_start

set block [ord::get_db_block]

# cells and their nets before the change
set before [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill* [[$inst getMaster] getName]] || [string match sg13g2_decap* [[$inst getMaster] getName]]} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# The clock tree, the hold buffers and every fixed cell are kept as they are:
# hold was padded at both corners, and a smaller hold buffer would give that up.
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "FIRM" || [string match hold* $name] ||
      [string match clkbuf* $name] || [string match clkload* $name] || [string match *_clock $name] ||
      [$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}

# Downsizing on the routed parasitics. The recovery keeps a setup margin at
# the flow's parasitics for the sign-off's, which read up to 0.04 ns worse.
remove_fillers
global_route -start_incremental

# A release whose route leaves a path under the recovery's margin has it
# repaired here first, on the same parasitics, as a post-route ECO.
if {[info exists recover_setup_repair]} {
  repair_timing -setup -setup_margin $recover_setup_repair
}
repair_timing -recover_power 100 -setup_margin $recover_setup_margin -skip_buffering -skip_vt_swap

# only the resized cells move in legalisation
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# every net on a changed or moved cell is routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved 1
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location nets
    set moved [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
  }
  if {!$moved} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    foreach net_name [lindex [dict get $before $name] 2] {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net_name $net
      }
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set resized 0
set removed 0
foreach name [dict keys $before] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts [format "recover: %d cells resized, %d removed, %d nets routed again, %d cells kept" $resized $removed \
  [dict size $touched] $kept]

set diode sg13g2_antennanp
repair_antennas $diode -ratio_margin 30
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

file mkdir $results/recover
detailed_route -output_drc $results/recover/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
check_antennas -report_file $results/recover/antenna.txt

save_stage recover
extract_parasitics -ext_model_file $rc_rules
write_spef $results/recover/$design.spef
read_spef $results/recover/$design.spef
report_slack recover

# the floor holds at the extracted parasitics in every scene
foreach scene [sta::scenes] {
  set slack [sta::worst_slack -max -scene [$scene name]]
  if {$slack < $recover_setup_floor} {
    error [format "recover: setup slack %.3f ns in %s is under the floor of %.3f ns" $slack [$scene name] $recover_setup_floor]
  }
}
