source [file join [file dirname [info script]] setup.tcl]

read_db $::env(METAL_START)

set block [ord::get_db_block]
set metal_dir $results/metal
file mkdir $metal_dir
source $::env(METAL_OBJECTS)
source $::env(METAL_PLAN)

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc loads {net} {
  return [expr {[llength [$net getITerms]] - ([driver $net] ne "NULL")}]
}

proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc cell {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "metal: no cell $name"
  }
  return $inst
}

proc net {name} {
  set found [$::block findNet [db_name $name]]
  if {$found eq "NULL"} {
    error "metal: no net $name"
  }
  return $found
}

# every net whose pins change is routed again
set touched {}
proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched [$net getName]] < 0} {
    lappend ::touched [$net getName]
  }
}

# Spares, ties and revision cells are dont_touch, which blocks every edit:
# the flag is cleared for the edit and set again at the end.
set held_objects {}
proc release {object} {
  if {$object ne "NULL" && [$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::held_objects $object
  }
}

proc connect {inst pin target} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: [$inst getName] has no pin $pin"
  }
  release $inst
  release $target
  release [$iterm getNet]
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $target
  touch $target
}

proc new_net {name} {
  if {[$::block findNet [db_name $name]] ne "NULL"} {
    error "metal: net $name exists"
  }
  return [odb::dbNet_create $::block $name]
}

# An open output may hold a net of its own with no load, which is taken.
proc output {inst pin name} {
  set iterm [$inst findITerm $pin]
  set target [$iterm getNet]
  if {$target ne "NULL"} {
    if {[loads $target] > 0 || [llength [$target getBTerms]] > 0} {
      error "metal: [$inst getName]/$pin already drives [$target getName]"
    }
    touch $target
    return $target
  }
  set target [new_net $name]
  release $inst
  $iterm connect $target
  touch $target
  return $target
}

# A used spare must still be tied: every input on one of its cluster's tie
# cells and every output open.
proc spare {cluster name} {
  set inst [cell "u_spare\[$cluster\].$name"]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ([loads $net] > 0 || [llength [$net getBTerms]] > 0)} {
        error "metal: [$inst getName] is in use"
      }
      continue
    }
    set source [driver $net]
    if {$source eq "NULL" || [string first [db_name "u_spare\[$cluster\].u_tie"] [$source getName]] != 0} {
      error "metal: [$inst getName]/[[$iterm getMTerm] getName] is not tied in its cluster"
    }
  }
  lappend ::used [list [$inst getName] [dict get $::spare_roles [$inst getName]]]
  return $inst
}
set used {}
set spare_roles {}
proc role {cluster name text} {
  dict set ::spare_roles [db_name "u_spare\[$cluster\].$name"] $text
}

# the objects of release 1.3 that the change joins
foreach key [dict keys $metal_objects] {
  set name [dict get $metal_objects $key]
  if {[string match *_register $key]} {
    cell $name
  } else {
    net $name
  }
}
set run_register [cell [dict get $metal_objects run_register]]
set valid_register [cell [dict get $metal_objects valid_register]]
set read_register [cell [dict get $metal_objects read_register]]
set frame_start [net [dict get $metal_objects frame_start_source]]
set fanout_limit 8
puts "metal: clusters $mute_cluster (mute) and $frame_cluster (frame decision)"

# mute register and its hold
set a $mute_cluster
role $a u_ff_0 "mute register"
role $a u_mux "mute hold on CONTROL write"
set mute_register [spare $a u_ff_0]
set mute_hold [spare $a u_mux]

set mute [output $mute_register Q metal_mute]
set mute_next [output $mute_hold X metal_mute_next]
connect $mute_hold A0 $mute
connect $mute_hold A1 [net [dict get $metal_objects write_data_1]]
connect $mute_hold S [net [dict get $metal_objects control_write]]
connect $mute_register D $mute_next

# The read-back takes the cluster nearest the two decode nets' drivers,
# since a long branch on the decode would slow bit 0's read, and its buffer
# drives the wire to the response register.
set select [net [dict get $metal_objects read_select]]
set select_n [net [dict get $metal_objects read_select_n]]
set decode_place [lmap p [center [driver $select]] q [center [driver $select_n]] { expr {($p + $q) / 2} }]
set r {}
foreach inst [$block getInsts] {
  if {![regexp {^u_spare\\\[(\d+)\\\]\.u_nor_0$} [$inst getName] -> cluster] || $cluster == $frame_cluster} {
    continue
  }
  set d [distance $decode_place [center $inst]]
  if {$r eq {} || $d < $r_distance} {
    set r $cluster
    set r_distance $d
  }
}
puts [format "metal: read-back in cluster %s, %.0f um from the decode" $r [expr {$r_distance / 1000.0}]]
role $r u_nand_0 "read-back: mute and decode"
role $r u_nor_0 "read-back: CONTROL offset"
role $r u_nor_1 "read-back: join bit 1"
role $r u_inv_0 "read-back: bit 1"
role $r u_buf "read-back: drive to the response register"
set read_and [spare $r u_nand_0]
set read_offset [spare $r u_nor_0]
set read_join [spare $r u_nor_1]
set read_out [spare $r u_inv_0]
set read_drive [spare $r u_buf]

set read_term_n [output $read_and Y metal_read_mute_n]
connect $read_and A $mute
connect $read_and B $select
set read_term [output $read_offset Y metal_read_mute]
connect $read_offset A $read_term_n
connect $read_offset B $select_n
set read_data [net [dict get $metal_objects read_data]]
set read_join_n [output $read_join Y metal_read_bit_n]
connect $read_join A $read_data
connect $read_join B $read_term
set read_bit [output $read_out Y metal_read_bit]
connect $read_out A $read_join_n
set read_far [output $read_drive X metal_read_bit_far]
connect $read_drive A $read_bit
connect $read_register D $read_far

# Mute to the output stage: from cluster a, each hop takes the farthest
# cluster within the repeater reach that is nearer to cluster b.
set a_place [center [cell "u_spare\[$mute_cluster\].u_buf"]]
set b_place [center [cell "u_spare\[$frame_cluster\].u_mux"]]
set mute_repeaters {}
set here $a_place
while {[distance $here $b_place] > $repeater_reach} {
  set best {}
  set best_step 0
  foreach inst [$block getInsts] {
    if {![regexp {^u_spare\\\[(\d+)\\\]\.u_buf$} [$inst getName] -> cluster] || $cluster in [list $mute_cluster $frame_cluster $r]} {
      continue
    }
    set place [center $inst]
    set step [distance $here $place]
    if {$step <= $repeater_reach && [distance $place $b_place] < [distance $here $b_place] && $step > $best_step} {
      set best $cluster
      set best_step $step
    }
  }
  if {$best eq {}} {
    error "metal: no repeater cluster within reach of [expr {[lindex $here 0] / 1000}], [expr {[lindex $here 1] / 1000}] um"
  }
  lappend mute_repeaters $best
  set here [center [cell "u_spare\[$best\].u_buf"]]
}
puts "metal: mute repeaters in clusters $mute_repeaters"
set mute_chain [concat [lsearch -all -inline -not [list $a] $r] $mute_repeaters]
set driver_net $mute
set step 0
foreach cluster $mute_chain {
  role $cluster u_buf "mute repeater"
  set repeater [spare $cluster u_buf]
  connect $repeater A $driver_net
  set driver_net [output $repeater X "metal_mute_$step"]
  incr step
}
set mute_far $driver_net
set mute_nets [list [$mute getName]]
foreach cluster $mute_chain {
  lappend mute_nets [[[[cell "u_spare\[$cluster\].u_buf"] findITerm X] getNet] getName]
}

# frame decision and valid gating
set b $frame_cluster
role $b u_cg "frame decision clock gate"
role $b u_ff_0 "frame decision register"
role $b u_mux "mute or frame decision"
role $b u_inv_0 "valid gating: f_valid term"
role $b u_nor_0 "valid gating: chan_tvalid D"
set frame_gate [spare $b u_cg]
set frame_register [spare $b u_ff_0]
set frame_select [spare $b u_mux]
set valid_invert [spare $b u_inv_0]
set valid_gate [spare $b u_nor_0]

set frame_clock [output $frame_gate GCLK metal_frame_clock]
$frame_clock setSigType CLOCK
connect $frame_gate GATE $frame_start
connect $frame_register CLK $frame_clock
connect $frame_register D $mute_far
set mute_frame [output $frame_register Q metal_mute_frame]

set hide [output $frame_select X metal_hide]
connect $frame_select A0 $mute_frame
connect $frame_select A1 $mute_far
connect $frame_select S $frame_start
set valid_data [net [dict get $metal_objects valid_data]]
set valid_n [output $valid_invert Y metal_valid_n]
connect $valid_invert A $valid_data
set valid_next [output $valid_gate Y metal_valid_next]
connect $valid_gate A $hide
connect $valid_gate B $valid_n
connect $valid_register D $valid_next

# Clock, reset and scan enable: each pin joins the nearest net of its kind
# with room under the fanout limit, the planned net first.
proc attach {iterm candidates} {
  set inst [$iterm getInst]
  set here [center $inst]
  set best NULL
  set best_distance 0
  foreach net $candidates {
    if {[loads $net] >= $::fanout_limit} {
      continue
    }
    set d [distance $here [center [driver $net]]]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq "NULL"} {
    error "metal: no net with room for [$inst getName]/[[$iterm getMTerm] getName]"
  }
  connect $inst [[$iterm getMTerm] getName] $best
  puts [format "metal: %s/%s on %s (%d loads), %.0f um from its driver" [$inst getName] \
    [[$iterm getMTerm] getName] [$best getName] [loads $best] [expr {$best_distance / 1000.0}]]
}

# ungated core_clk leaves that drive registers
proc register_leaves {} {
  set leaves {}
  foreach candidate [$::block getNets] {
    if {![string match clknet_leaf_*_core_clk [$candidate getName]]} {
      continue
    }
    set gates 0
    foreach iterm [$candidate getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $::clock_gate} {
        incr gates
      }
    }
    if {$gates == 0} {
      lappend leaves $candidate
    }
  }
  return $leaves
}

# asynchronous core resets of a unit's registers
proc unit_resets {unit} {
  set nets {}
  foreach candidate [$::block getNets] {
    foreach iterm [$candidate getITerms] {
      if {[[$iterm getMTerm] getName] eq "RESET_B" && [regexp "^$unit\\..*\\\$_DFFE?_P\[PN\]0" [[$iterm getInst] getName]]} {
        lappend nets $candidate
        break
      }
    }
  }
  return $nets
}

proc scan_enable_nets {} {
  set nets {}
  foreach candidate [$::block getNets] {
    if {[string match scan_en_* [$candidate getName]] && [driver $candidate] ne "NULL"} {
      lappend nets $candidate
    }
  }
  return $nets
}

set run_clock [[$run_register findITerm CLK] getNet]
set valid_clock [[$valid_register findITerm CLK] getNet]
set leaves [register_leaves]
attach [$mute_register findITerm CLK] [concat [list $run_clock] [lsearch -all -inline -not $leaves $run_clock]]
attach [$frame_gate findITerm CLK] [concat [list $valid_clock] [lsearch -all -inline -not $leaves $valid_clock]]
set run_reset [[$run_register findITerm RESET_B] getNet]
attach [$mute_register findITerm RESET_B] [concat [list $run_reset] [lsearch -all -inline -not [unit_resets u_regs] $run_reset]]
attach [$frame_register findITerm RESET_B] [unit_resets u_fraction]
set scan_nets [scan_enable_nets]
foreach iterm [list [$mute_register findITerm SCE] [$frame_register findITerm SCE] [$frame_gate findITerm SCE]] {
  attach $iterm $scan_nets
}

# Scan: each new register goes into the chain between a register and its
# successor on its own clock leaf, so that neither link sees clock skew, or
# else on one leaf nearby. Of those the pair nearest the new register is
# taken.
proc scan_twin {inst} {
  return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}

proc insert_in_chain {inst clock_net} {
  set here [center $inst]
  set best {}
  set best_distance 0
  foreach pass {same leaf} {
    if {$pass eq "same"} {
      set previous_cells [lmap iterm [$clock_net getITerms] { $iterm getInst }]
    } else {
      set previous_cells {}
      foreach leaf [register_leaves] {
        foreach iterm [$leaf getITerms] {
          lappend previous_cells [$iterm getInst]
        }
      }
    }
    foreach previous $previous_cells {
      if {$previous eq $inst || ![scan_twin $previous] || [string match u_spare* [$previous getName]]} {
        continue
      }
      set previous_clock [[$previous findITerm CLK] getNet]
      set q [[$previous findITerm Q] getNet]
      foreach load [$q getITerms] {
        if {[[$load getMTerm] getName] ne "SCD"} {
          continue
        }
        set next [$load getInst]
        if {![scan_twin $next] || [[$next findITerm CLK] getNet] ne $previous_clock} {
          continue
        }
        set d [expr {[distance $here [center $previous]] + [distance $here [center $next]]}]
        if {$best eq {} || $d < $best_distance} {
          set best [list $previous $next]
          set best_distance $d
        }
      }
    }
    if {$best ne {}} {
      break
    }
  }
  if {$best eq {}} {
    error "metal: no chain link on [$clock_net getName] for [$inst getName]"
  }
  lassign $best previous next
  connect $inst SCD [[$previous findITerm Q] getNet]
  connect $next SCD [[$inst findITerm Q] getNet]
  puts [format "metal: %s joins the chain after %s, before %s (%.0f um)" [$inst getName] [$previous getName] \
    [$next getName] [expr {$best_distance / 1000.0}]]
  return $previous
}

# the chain that a register is in, by walking scan data back to its input port
proc chain_of {inst} {
  set cell $inst
  for {set steps 0} {$steps < 2000} {incr steps} {
    set net [[$cell findITerm [expr {[string match sg13g2_dllrq* [[$cell getMaster] getName]] ? "D" : "SCD"}]] getNet]
    set source [driver $net]
    while {$source ne "NULL" && ![scan_twin $source] && ![string match sg13g2_dllrq* [[$source getMaster] getName]]} {
      set net [[$source findITerm A] getNet]
      set source [driver $net]
    }
    if {$source eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]} [$bterm getName] -> chain]} {
          return $chain
        }
      }
      error "metal: scan path of [$inst getName] ends on [$net getName]"
    }
    set cell $source
  }
  error "metal: no scan input behind [$inst getName]"
}

# The frame decision's gated clock has no other sink, so its link is taken
# on the clock gate's leaf.
set chain_growth {}
set chain_neighbours {}
foreach {inst clock_net} [list $mute_register [[$mute_register findITerm CLK] getNet] \
    $frame_register [[$frame_gate findITerm CLK] getNet]] {
  set previous [insert_in_chain $inst $clock_net]
  set chain [chain_of $inst]
  dict incr chain_growth $chain
  lappend chain_neighbours [list [$inst getName] $chain [$previous getName]]
}

# new chain lengths for the shift simulation
set chains_in [open $::env(METAL_CHAINS_IN)]
file mkdir $results/stitch
set chains_out [open $results/stitch/chains.txt w]
puts $chains_out [gets $chains_in]
while {[gets $chains_in line] >= 0} {
  set fields [split $line \t]
  set chain [lindex $fields 0]
  if {[dict exists $chain_growth $chain]} {
    lset fields 1 [expr {[lindex $fields 1] + [dict get $chain_growth $chain]}]
  }
  puts $chains_out [join $fields \t]
}
close $chains_in
close $chains_out

# version 0x04: bits 0 and 1 from tie-high to tie-low, bit 2 the other way
foreach {bit from to} {0 high low 1 high low 2 low high} {
  set old [net "u_regs.u_revision.g_bit\[$bit\].$from"]
  set new [net "u_regs.u_revision.g_bit\[$bit\].$to"]
  set moved 0
  foreach iterm [$old getITerms] {
    if {![$iterm isOutputSignal]} {
      connect [$iterm getInst] [[$iterm getMTerm] getName] $new
      incr moved
    }
  }
  if {$moved == 0} {
    error "metal: revision bit $bit has no load on its $from cell"
  }
}

foreach object [lsort -unique $held_objects] {
  $object setDoNotTouch 1
}

# No cell is added, moved or resized, so the wires of the touched nets are
# the only change. They are taken off here and routed by the next step.
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal: [llength $used] spare cells used, [llength $touched] nets to route"

# cell names without the layout's backslash escapes
set report [open $metal_dir/spares_used.tsv w]
puts $report "cell\tfunction"
foreach entry [lsort -index 0 $used] {
  puts $report "[string map {\\ {}} [lindex $entry 0]]\t[lindex $entry 1]"
}
close $report
set report [open $metal_dir/mute_nets.txt w]
puts $report [join $mute_nets \n]
close $report
set report [open $metal_dir/touched_nets.txt w]
puts $report [join [lsort $touched] \n]
close $report
set report [open $metal_dir/chain_neighbours.txt w]
puts $report "register\tchain\tafter"
foreach entry $chain_neighbours {
  puts $report [join $entry \t]
}
close $report

save_stage metal
