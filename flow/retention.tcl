source [file join [file dirname [info script]] setup.tcl]

read_db $::env(METAL_START)

set block [ord::get_db_block]
set metal_dir $results/metal
file mkdir $metal_dir
source $::env(METAL_OBJECTS)
source $::env(METAL_PLAN)
set fanout_limit 8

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

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc cell {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "retention: no cell $name"
  }
  return $inst
}

proc net {name} {
  set found [$::block findNet [db_name $name]]
  if {$found eq "NULL"} {
    error "retention: no net $name"
  }
  return $found
}

proc object {key} {
  return [dict get $::pause_objects $key]
}

# Every logical edit is written out, so that the equivalence reference can
# replay it on the synthesized netlist. A role stands for a net that the
# layout picks by place: a clock leaf, a reset branch, a scan enable leaf or
# a scan link.
set edits {}
proc edit {args} {
  lappend ::edits [join $args " "]
}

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

proc join_pin {inst pin target} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "retention: [$inst getName] has no pin $pin"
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

proc connect {inst pin target {role {}}} {
  join_pin $inst $pin $target
  if {$role eq {}} {
    set role [plain [$target getName]]
  }
  edit connect [plain [$inst getName]] $pin $role
}

# An open output may hold a net of its own with no load, which is taken.
proc output {inst pin name} {
  set iterm [$inst findITerm $pin]
  set target [$iterm getNet]
  if {$target ne "NULL"} {
    if {[loads $target] > 0 || [llength [$target getBTerms]] > 0} {
      error "retention: [$inst getName]/$pin already drives [$target getName]"
    }
    release $target
    $target rename $name
  } else {
    if {[$::block findNet [db_name $name]] ne "NULL"} {
      error "retention: net $name exists"
    }
    set target [odb::dbNet_create $::block $name]
    release $inst
    $iterm connect $target
  }
  touch $target
  edit output [plain [$inst getName]] $pin $name
  return $target
}

# A used spare must still be tied: every input on one of its cluster's tie
# cells and every output open.
set used {}
set spare_roles {}
proc role {cluster name text {held {}}} {
  dict set ::spare_roles [db_name "u_spare\[$cluster\].$name"] [list $text $held]
}

proc spare {cluster name} {
  set inst [cell "u_spare\[$cluster\].$name"]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ([loads $net] > 0 || [llength [$net getBTerms]] > 0)} {
        error "retention: [$inst getName] is in use"
      }
      continue
    }
    set source [driver $net]
    if {$source eq "NULL" || [string first [db_name "u_spare\[$cluster\].u_tie"] [$source getName]] != 0} {
      error "retention: [$inst getName]/[[$iterm getMTerm] getName] is not tied in its cluster"
    }
  }
  lappend ::used [list [$inst getName] [dict get $::spare_roles [$inst getName]]]
  return $inst
}

# A new load on a net of release 1.7 goes on the net itself while it has room
# under the fanout limit, else on a buffered copy of it with room; the edit
# names the net itself, which is the same signal.
proc tap {net} {
  set frontier [list [list $net 0]]
  while {[llength $frontier] > 0} {
    set next_frontier {}
    foreach entry $frontier {
      lassign $entry candidate parity
      if {!$parity && [loads $candidate] < $::fanout_limit} {
        if {$candidate ne $net} {
          puts "retention: [$net getName] is full, its copy [$candidate getName] takes the new load"
        }
        return $candidate
      }
      foreach iterm [$candidate getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match u_spare* [$inst getName]]} {
          continue
        }
        if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} {
          set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
          lappend next_frontier [list $output [expr {$kind eq "inv" ? !$parity : $parity}]]
        }
      }
    }
    set frontier $next_frontier
  }
  error "retention: [$net getName] has no copy with room under the fanout limit"
}

proc connect_tap {inst pin net} {
  connect $inst $pin [tap $net] [plain [$net getName]]
}

proc tie_high {cluster} {
  return [net "u_spare\[$cluster\].tie_hi"]
}

# the cluster whose gate of a kind lies nearest a place
proc nearest_cluster {place exclude} {
  set best {}
  foreach inst [$::block getInsts] {
    if {![regexp {^u_spare\\\[(\d+)\\\]\.u_aoi$} [$inst getName] -> cluster] || $cluster in $exclude} {
      continue
    }
    set d [distance $place [center $inst]]
    if {$best eq {} || $d < $best_distance} {
      set best $cluster
      set best_distance $d
    }
  }
  return $best
}

# the objects of release 1.7 that the change joins
foreach key [dict keys $pause_objects] {
  if {[string match *_register $key] || $key eq "gate"} {
    cell [object $key]
  } else {
    net [object $key]
  }
}
set stepping_register [cell [object stepping_register]]
set element_register [cell [object element_register]]
set read_register [cell [object read_register]]
set stepping [net [object stepping]]

# clusters: the plan's beside the stepping registers, then the nearest free
# one to the stepping register for its hold, and the nearest to the status
# decode and response register for the resume and read-back
set c $pause_cluster
set s [nearest_cluster [center $stepping_register] [list $c]]
set decode_place [lmap p [center [driver [net [object status_decode]]]] q [center $read_register] { expr {($p + $q) / 2} }]
set r [nearest_cluster $decode_place [list $c $s]]
# The first two resume decodes are joined in the cluster nearest their
# drivers, since they sit on the register file's read paths, which a long
# branch would slow.
set access_place [lmap p [center [driver [net [object resume_decode_0]]]] q [center [driver [net [object resume_decode_1]]]] {
  expr {($p + $q) / 2}
}]
set a [nearest_cluster $access_place [list $s $r]]
foreach {cluster what place} [list $c "pause" [center $stepping_register] $s "stepping hold" [center $stepping_register] \
    $r "resume and read-back" $decode_place $a "resume decode" $access_place] {
  puts [format "retention: cluster %s (%s), %.0f um from its logic" $cluster $what \
    [expr {[distance $place [center [cell "u_spare\[$cluster\].u_aoi"]]] / 1000.0}]]
}

role $c u_ff_0 "pause request"
role $c u_ff_1 "paused"
role $c u_mux "pause request: load on start"
role $c u_xor "pause entry: element advance"
role $c u_nor_0 "pause entry: element 0 or 1 on the solid background"
role $c u_nand_0 "pause entry: advance from element 0 or 1"
role $c u_inv_0 "pause entry: leaving element 0 or 1"
role $c u_nand_1 "pause entry: request set"
role $c u_nor_1 "pause entry: both inputs on one net, as an inverter"
role $c u_aoi "paused: entry or hold until resume"
role $c u_nor_2 "paused: cleared by a start"
role $c u_inv_1 "stepping gate: stepping inverted"
role $c u_oai "stepping gate: stepping and not paused" B1=1
role $c u_buf "stepping gate: drive to the sequencer and the test arms"
role $s u_aoi "stepping hold: stepping and paused"
role $s u_inv_0 "stepping hold: stepping register D"
role $s u_inv_1 "start strobe"
role $r u_nand_0 "read-back: paused and MBIST_STATUS decode"
role $r u_nor_0 "read-back: outside a table read"
role $r u_nor_1 "read-back: join bit 2"
role $r u_inv_0 "read-back: bit 2"
role $a u_nand_2 "resume: access and address decode"
role $r u_nand_2 "resume: address decode and strobe 0"
role $r u_nor_2 "resume: MBIST_CTRL write"
role $r u_aoi "resume: data bit 2" B1=0
role $r u_oai "resume: data bit 0 clear" B1=1
role $r u_inv_1 "resume inverted"
role $r u_buf "resume: drive to the pause cluster"

set request_register [spare $c u_ff_0]
set paused_register [spare $c u_ff_1]
foreach name {u_mux u_xor u_nor_0 u_nand_0 u_nor_1 u_nand_1 u_inv_0 u_aoi u_nor_2 u_inv_1 u_oai u_buf} {
  set gate($c,$name) [spare $c $name]
}
foreach name {u_aoi u_inv_0 u_inv_1} {
  set gate($s,$name) [spare $s $name]
}
foreach name {u_nand_0 u_nor_0 u_nor_1 u_inv_0 u_nand_2 u_nor_2 u_aoi u_oai u_inv_1 u_buf} {
  set gate($r,$name) [spare $r $name]
}
set gate($a,u_nand_2) [spare $a u_nand_2]

set request [output $request_register Q pause_request]
set paused [output $paused_register Q pause_paused]

# stepping gate: every load of the stepping register takes stepping and not
# paused, so the sequencer's next state sees no step and the test arms let go
set stepping_n [output $gate($c,u_inv_1) Y pause_stepping_n]
connect $gate($c,u_inv_1) A $stepping
set step_raw [output $gate($c,u_oai) Y pause_step_raw]
connect $gate($c,u_oai) A1 $stepping_n
connect $gate($c,u_oai) A2 $paused
connect $gate($c,u_oai) B1 [tie_high $c]
set step [output $gate($c,u_buf) X pause_step]
connect $gate($c,u_buf) A $step_raw

set moved {}
foreach iterm [$stepping getITerms] {
  if {![$iterm isOutputSignal] && [$iterm getInst] ne $gate($c,u_inv_1)} {
    lappend moved $iterm
  }
}
foreach iterm $moved {
  join_pin [$iterm getInst] [[$iterm getMTerm] getName] $step
}
edit transfer [plain [$stepping getName]] [plain [$step getName]]
connect $gate($c,u_inv_1) A $stepping

# Scan data behind the stepping register reached its successor through the
# repair's buffers and inverters, which now carry the gated copy: the scan
# input goes back on the register's own output.
proc scan_loads {net parity} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list $iterm $parity]
    } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
      set next [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
      lappend found {*}[scan_loads $next [expr {$kind eq "inv" ? !$parity : $parity}]]
    }
  }
  return $found
}
foreach entry [scan_loads $step 0] {
  lassign $entry iterm parity
  if {$parity} {
    error "retention: scan data of [[$iterm getInst] getName] is inverted behind the stepping register"
  }
  join_pin [$iterm getInst] SCD $stepping
  edit scan [plain [[$iterm getInst] getName]] SCD [plain [$stepping getName]]
  puts "retention: [[$iterm getInst] getName]/SCD back on [$stepping getName]"
}

# stepping hold: the register keeps its value while paused
set stepping_next [[$stepping_register findITerm D] getNet]
set hold_n [output $gate($s,u_aoi) Y pause_stepping_hold_n]
connect $gate($s,u_aoi) A1 $stepping
connect $gate($s,u_aoi) A2 $paused
connect_tap $gate($s,u_aoi) B1 $stepping_next
set hold [output $gate($s,u_inv_0) Y pause_stepping_next]
connect $gate($s,u_inv_0) A $hold_n
connect $stepping_register D $hold

set start [output $gate($s,u_inv_1) Y pause_start]
connect_tap $gate($s,u_inv_1) A [net [object start_n]]

# resume: an MBIST_CTRL write with bit 2 set and bit 0 clear
set decode_a [output $gate($a,u_nand_2) Y pause_resume_a_n]
connect_tap $gate($a,u_nand_2) A [net [object resume_decode_0]]
connect_tap $gate($a,u_nand_2) B [net [object resume_decode_1]]
set decode_b [output $gate($r,u_nand_2) Y pause_resume_b_n]
connect_tap $gate($r,u_nand_2) A [net [object resume_decode_2]]
connect_tap $gate($r,u_nand_2) B [net [object write_strobe_0]]
set control_write [output $gate($r,u_nor_2) Y pause_control_write]
connect $gate($r,u_nor_2) A $decode_a
connect $gate($r,u_nor_2) B $decode_b
set with_bit_2 [output $gate($r,u_aoi) Y pause_resume_c_n]
connect $gate($r,u_aoi) A1 $control_write
connect_tap $gate($r,u_aoi) A2 [net [object write_data_2]]
set resume [output $gate($r,u_oai) Y pause_resume]
connect $gate($r,u_oai) A1 $with_bit_2
connect_tap $gate($r,u_oai) A2 [net [object write_data_0]]
connect $gate($r,u_oai) B1 [tie_high $r]
set resume_n [output $gate($r,u_inv_1) Y pause_resume_n]
connect $gate($r,u_inv_1) A $resume
set resume_far [output $gate($r,u_buf) X pause_resume_far_n]
connect $gate($r,u_buf) A $resume_n

# pause request, loaded with each start
set request_next [output $gate($c,u_mux) X pause_request_next]
connect_tap $gate($c,u_mux) S [net [object start_n]]
connect_tap $gate($c,u_mux) A0 [net [object write_data_1]]
connect $gate($c,u_mux) A1 $request
connect $request_register D $request_next

# Pause entry: the element register's bit 0 changes as the sequencer leaves
# element 0 or 1, so its D against its Q marks the step. The last inverter is
# a NOR with both inputs on one net, since both of the cluster's inverters
# are taken.
set element_next [[$element_register findITerm D] getNet]
set advance [output $gate($c,u_xor) X pause_advance]
connect_tap $gate($c,u_xor) A [net [object element_0]]
connect_tap $gate($c,u_xor) B $element_next
set early_solid [output $gate($c,u_nor_0) Y pause_early_solid]
connect_tap $gate($c,u_nor_0) A [net [object element_later]]
connect_tap $gate($c,u_nor_0) B [net [object background]]
set leave_n [output $gate($c,u_nand_0) Y pause_leave_n]
connect $gate($c,u_nand_0) A $advance
connect $gate($c,u_nand_0) B $early_solid
set leave [output $gate($c,u_inv_0) Y pause_leave]
connect $gate($c,u_inv_0) A $leave_n
set enter_n [output $gate($c,u_nand_1) Y pause_enter_n]
connect $gate($c,u_nand_1) A $leave
connect $gate($c,u_nand_1) B $request
set enter [output $gate($c,u_nor_1) Y pause_enter]
connect $gate($c,u_nor_1) A $enter_n
connect $gate($c,u_nor_1) B $enter_n

set staying_n [output $gate($c,u_aoi) Y pause_staying_n]
connect $gate($c,u_aoi) A1 $paused
connect $gate($c,u_aoi) A2 $resume_far
connect $gate($c,u_aoi) B1 $enter
set paused_next [output $gate($c,u_nor_2) Y pause_paused_next]
connect $gate($c,u_nor_2) A $staying_n
connect $gate($c,u_nor_2) B $start
connect $paused_register D $paused_next

# read-back into MBIST_STATUS bit 2, outside a table read
set read_data [[$read_register findITerm D] getNet]
set status_n [output $gate($r,u_nand_0) Y pause_status_n]
connect $gate($r,u_nand_0) A $paused
connect_tap $gate($r,u_nand_0) B [net [object status_decode]]
set status [output $gate($r,u_nor_0) Y pause_status]
connect $gate($r,u_nor_0) A $status_n
connect_tap $gate($r,u_nor_0) B [net [object table_wait]]
set read_n [output $gate($r,u_nor_1) Y pause_read_bit_n]
connect_tap $gate($r,u_nor_1) A $read_data
connect $gate($r,u_nor_1) B $status
set read_bit [output $gate($r,u_inv_0) Y pause_read_bit]
connect $gate($r,u_inv_0) A $read_n
connect $read_register D $read_bit

# Clock, reset and scan enable: each pin joins the nearest net of its kind
# with room under the fanout limit.
proc attach {iterm candidates role} {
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
    error "retention: no net with room for [$inst getName]/[[$iterm getMTerm] getName]"
  }
  connect $inst [[$iterm getMTerm] getName] $best $role
  puts [format "retention: %s/%s on %s (%d loads), %.0f um from its driver" [$inst getName] \
    [[$iterm getMTerm] getName] [$best getName] [loads $best] [expr {$best_distance / 1000.0}]]
}

# leaves of the sequencer's gated clock, below its clock gate
proc clock_leaves {root} {
  set leaves {}
  set sinks 0
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match clkbuf* [$inst getName]] && [regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
      lappend leaves {*}[clock_leaves [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]]
    } else {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend leaves $root
  }
  return $leaves
}

set gated_root [[[cell [object gate]] findITerm GCLK] getNet]
set leaves [clock_leaves $gated_root]
set stepping_clock [[$stepping_register findITerm CLK] getNet]
if {[lsearch -exact $leaves $stepping_clock] < 0} {
  error "retention: the stepping register's clock [$stepping_clock getName] is not below [$gated_root getName]"
}
puts "retention: [llength $leaves] leaves below [$gated_root getName]"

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

set resets [unit_resets u_mbist]
set scan_nets [scan_enable_nets]
foreach register [list $request_register $paused_register] {
  attach [$register findITerm CLK] $leaves @sequencer_clock
  attach [$register findITerm RESET_B] $resets @sequencer_reset
  attach [$register findITerm SCE] $scan_nets @scan_enable
}

# Scan: each new register goes into a chain between two registers on its
# own clock leaf, so that neither link sees clock skew, else on another leaf
# of the gated clock; of those the pair nearest the new register is taken.
proc scan_twin {inst} {
  return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}

proc insert_in_chain {inst leaves} {
  set here [center $inst]
  set clock_net [[$inst findITerm CLK] getNet]
  set best {}
  foreach pass {same leaf} {
    set previous_cells {}
    foreach leaf [expr {$pass eq "same" ? [list $clock_net] : $leaves}] {
      foreach iterm [$leaf getITerms] {
        lappend previous_cells [$iterm getInst]
      }
    }
    foreach previous $previous_cells {
      if {![scan_twin $previous] || [string match u_spare* [$previous getName]]} {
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
    error "retention: no chain link on the gated clock for [$inst getName]"
  }
  lassign $best previous next
  join_pin $inst SCD [[$previous findITerm Q] getNet]
  join_pin $next SCD [[$inst findITerm Q] getNet]
  edit scan [plain [$inst getName]] SCD [plain [[[$previous findITerm Q] getNet] getName]]
  edit scan [plain [$next getName]] SCD [plain [[[$inst findITerm Q] getNet] getName]]
  puts [format "retention: %s joins the chain after %s, before %s (%.0f um)" [$inst getName] [$previous getName] \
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
      error "retention: scan path of [$inst getName] ends on [$net getName]"
    }
    set cell $source
  }
  error "retention: no scan input behind [$inst getName]"
}

set chain_growth {}
set chain_neighbours {}
foreach register [list $request_register $paused_register] {
  set previous [insert_in_chain $register $leaves]
  set chain [chain_of $register]
  dict incr chain_growth $chain
  lappend chain_neighbours [list [plain [$register getName]] $chain [plain [$previous getName]]]
}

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

# version 0x08: bits 0 to 2 from tie-high to tie-low, bit 3 the other way
foreach {bit from to} {0 high low 1 high low 2 high low 3 low high} {
  set old [net "u_regs.u_revision.g_bit\[$bit\].$from"]
  set new [net "u_regs.u_revision.g_bit\[$bit\].$to"]
  set moved {}
  foreach iterm [$old getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend moved $iterm
    }
  }
  if {[llength $moved] == 0} {
    error "retention: revision bit $bit has no load on its $from cell"
  }
  foreach iterm $moved {
    join_pin [$iterm getInst] [[$iterm getMTerm] getName] $new
  }
  edit transfer [plain [$old getName]] [plain [$new getName]]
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
puts "retention: [llength $used] spare cells used, [llength $touched] nets to route, [llength $edits] edits"

set report [open $metal_dir/spares_used.tsv w]
puts $report "cell\tfunction\theld"
foreach entry [lsort -index 0 $used] {
  lassign [lindex $entry 1] text held
  puts $report "[plain [lindex $entry 0]]\t$text\t$held"
}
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
set report [open $metal_dir/edits.txt w]
puts $report [join $edits \n]
close $report

save_stage metal
