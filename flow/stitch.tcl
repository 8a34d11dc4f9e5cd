source [file join [file dirname [info script]] timing.tcl]

read_db $results/place/$design.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master {name} {
  return [$::db findMaster $name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock branch of a register is the clock gate nearest above it, or the
# clock port when no gate lies between; buffers and inverters are passed.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gate ""
  while 1 {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gate]
    }
    set iterm [driver_of $net]
    if {$iterm eq ""} {
      error "scan: the clock of [$inst getName] has no driver"
    }
    set cell [$iterm getInst]
    if {[[$cell getMaster] getName] eq $::clock_gate && $gate eq ""} {
      set gate [$cell getName]
    }
    set input ""
    foreach pin {A CLK} {
      set candidate [$cell findITerm $pin]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} {
      error "scan: cannot trace the clock of [$inst getName] through [$cell getName]"
    }
    set net [$input getNet]
  }
}

# A spare flip-flop is in use when its clock comes from a clock, not from a
# tie cell; buffers and inverters on the way are passed.
proc tied_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set iterm [driver_of $net]
    if {$iterm eq ""} {
      return 0
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return 0
    }
    set net [[[$iterm getInst] findITerm A] getNet]
  }
  return 0
}

# scan registers by clock, in units that stay together in a chain
set registers {}
# spare flip-flops stay tied off until a change uses them
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [dict values $scan_twins] &&
      (![string match u_spare* [$inst getName]] || ![tied_clock $inst])} {
    lappend registers $inst
  }
}
foreach inst $registers {
  lassign [clock_branch $inst] clock gate
  set domain($inst) $clock
  set branch($inst) [expr {$gate eq "" ? $clock : $gate}]
  dict lappend by_branch $clock,$branch($inst) $inst
}

# A synchronizer's first stage is always followed by its own second stage, so
# no chain can end on it and its output feeds only the second stage in func mode.
set second_stage {}
foreach inst $registers {
  if {[regexp {^(.*)\.stage1_q\$} [$inst getName] -> prefix]} {
    foreach other $registers {
      if {[string match "$prefix.stage2_q\$*" [$other getName]]} {
        dict set second_stage $inst $other
      }
    }
    if {![dict exists $second_stage $inst]} {
      error "scan: no second stage beside [$inst getName]"
    }
  }
}
set followers [dict values $second_stage]

proc centroid {insts} {
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [center_of $inst] x y
    incr sx $x
    incr sy $y
  }
  set count [llength $insts]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Loads or registers, as {object x y}, are split at the median of the longer
# side until each group holds no more than the limit.
proc bisect {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 $half-1] $limit] [bisect [lrange $sorted $half end] $limit]]
}

proc located {insts} {
  return [lmap inst $insts { list $inst {*}[center_of $inst] }]
}

# A register is defined by reset when its clear comes from a reset, not from a
# tie cell; buffers and inverters that repair put on the way are passed.
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set iterm [driver_of $net]
    if {$iterm eq ""} {
      return 0
    }
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 0
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return 1
    }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}

proc is_pair {unit} {
  return [dict exists $::second_stage [lindex $unit 1 0]]
}

# A gated branch is cut into compact units of up to 32 registers. Registers on
# the clock root are units of their own, a synchronizer with its second stage.
set unit_limit 32
proc units_of {clock} {
  set units {}
  dict for {key insts} $::by_branch {
    lassign [split $key ,] unit_clock branch
    if {$unit_clock ne $clock} {
      continue
    }
    set singles {}
    foreach inst $insts {
      if {$inst in $::followers} {
        continue
      }
      if {[dict exists $::second_stage $inst]} {
        lappend units [list [center_of $inst] [list $inst [dict get $::second_stage $inst]]]
      } else {
        lappend singles $inst
      }
    }
    if {$branch eq $clock} {
      foreach inst $singles {
        lappend units [list [center_of $inst] [list $inst]]
      }
      continue
    }
    foreach group [bisect [located $singles] $::unit_limit] {
      set members [lsort -command by_x [lmap item $group { lindex $item 0 }]]
      lappend units [list [centroid $members] $members]
    }
  }
  return $units
}

proc by_x {a b} {
  return [expr {[lindex [center_of $a] 0] - [lindex [center_of $b] 0]}]
}

proc unit_size {unit} {
  return [llength [lindex $unit 1]]
}

# Units, from south to north, fill bands of exactly the given sizes. A unit
# that overflows a band is split, but a synchronizer pair moves whole behind
# the next unit.
proc cut_bands {units sizes} {
  set units [lsort -integer -index {0 1} $units]
  set bands {}
  set band {}
  set filled 0
  set moves 0
  while {[llength $units] > 0} {
    set units [lassign $units unit]
    set room [expr {[lindex $sizes [llength $bands]] - $filled}]
    set members [lindex $unit 1]
    if {[llength $members] <= $room} {
      lappend band $unit
      incr filled [llength $members]
    } elseif {[is_pair $unit]} {
      if {[llength $units] == 0 || [incr moves] > 100} {
        error "scan: no place for the synchronizer [lindex $members 0]"
      }
      set units [linsert $units 1 $unit]
      continue
    } else {
      set head [lrange $members 0 $room-1]
      set tail [lrange $members $room end]
      lappend band [list [centroid $head] $head]
      set units [linsert $units 0 [list [centroid $tail] $tail]]
      incr filled $room
    }
    if {$filled == [lindex $sizes [llength $bands]]} {
      lappend bands $band
      set band {}
      set filled 0
    }
  }
  if {[llength $band] > 0} {
    error "scan: [llength $band] units left over the chain sizes"
  }
  return $bands
}

# A band runs east along its lower half and back west along its upper half,
# so that both its ends lie near the scan ports on the west edge.
proc order_band {band} {
  set size 0
  foreach unit $band {
    incr size [unit_size $unit]
  }
  set half 0
  set lower {}
  set upper {}
  foreach unit [lsort -integer -index {0 1} $band] {
    if {$half < $size / 2} {
      lappend lower $unit
    } else {
      lappend upper $unit
    }
    incr half [unit_size $unit]
  }
  set chain {}
  foreach unit [lsort -integer -index {0 0} $lower] {
    lappend chain {*}[lindex $unit 1]
  }
  foreach unit [lsort -integer -decreasing -index {0 0} $upper] {
    set members [lindex $unit 1]
    if {![is_pair $unit]} {
      set members [lreverse $members]
    }
    lappend chain {*}$members
  }
  return $chain
}

# A chain ends on a register that reset defines, so that scan_out is known
# after reset in functional mode; the last such register moves to the end.
proc end_on_reset {chain} {
  set last [lindex $chain end]
  if {[has_reset $last] && ![dict exists $::second_stage $last]} {
    return $chain
  }
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    if {[has_reset $inst] && ![dict exists $::second_stage $inst] && $inst ni $::followers} {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  error "scan: no register with a reset in the chain that starts at [[lindex $chain 0] getName]"
}

# Eight chains of equal length within one register. The core_clk registers
# fill chains 0 to 6 and the start of chain 7, which takes the axi_clk
# registers first, so that only chain 7 changes clock, once.
set chain_count 8
set core_units [units_of core_clk]
set axi_units [units_of axi_clk]
set total [llength $registers]
set axi_total 0
foreach unit $axi_units {
  incr axi_total [unit_size $unit]
}
set sizes {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend sizes [expr {($total * ($index + 1)) / $chain_count - ($total * $index) / $chain_count}]
}
set sizes [lsort -integer -decreasing $sizes]
set core_sizes [lreplace $sizes end end [expr {[lindex $sizes end] - $axi_total}]]

set chains {}
set bands [cut_bands $core_units $core_sizes]
foreach band [lrange $bands 0 end-1] {
  lappend chains [end_on_reset [order_band $band]]
}
set axi_band [order_band [lindex [cut_bands $axi_units [list $axi_total]] 0]]
lappend chains [end_on_reset [concat $axi_band [order_band [lindex $bands end]]]]

# the scan enable reaches every scan register through the tree built below
set scan_en_net [$block findNet scan_en]
# A used spare flip-flop and its tie nets are dont_touch, which blocks the
# edit: the flag is cleared for it and set again after.
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# New names keep to letters, digits and underscores, which every netlist and
# parasitics file spells alike.
proc plain {name} {
  return [regsub -all {[^A-Za-z0-9_]+} $name _]
}

proc port_center {port} {
  set box [[$::block findBTerm $port] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_inst {master name location} {
  set inst [odb::dbInst_create $::block [master $master] [plain $name]]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create $::block [plain $name]]
}

proc q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# a chain's last register drives the buffer that the netlist already has at its output port
proc connect_scan_out {port net} {
  set port_net [[$::block findBTerm $port] getNet]
  set iterm [driver_of $port_net]
  set cell [$iterm getInst]
  if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
    error "scan: $port is driven by [[$cell getMaster] getName], not by a buffer"
  }
  connect_pin $cell A $net
}

# The input port gets a buffer of its own beside the pin, since the port drove nothing.
proc scan_in_net {port} {
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $port]
    $bterm connect $net
  }
  set box [$bterm getBBox]
  set location [list [expr {[$box xMin] + 2 * $::dbu}] [$box yMin]]
  set buffer [new_inst sg13g2_buf_2 "${port}_buffer" $location]
  [$buffer findITerm A] connect $net
  set out [new_net "${port}_buffered"]
  [$buffer findITerm X] connect $out
  return $out
}

# stitching, with a lockup latch where a chain moves to the other clock
set lockups 0
file mkdir $results/stitch
set report [open $results/stitch/chains.txt w]
puts $report "chain\tregisters\tlockups\twire_um\tfirst\tlast"
set wire_total 0
set index 0
foreach chain $chains {
  set previous_net [scan_in_net "scan_in\[$index\]"]
  set previous ""
  set chain_lockups 0
  lassign [port_center "scan_in\[$index\]"] last_x last_y
  set wire 0
  foreach inst $chain {
    lassign [center_of $inst] x y
    incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    if {$previous ne "" && $domain($previous) ne $domain($inst)} {
      set location [center_of $previous]
      set latch [new_inst sg13g2_dllrq_1 "scan_lockup_${index}_$chain_lockups" $location]
      set tie [new_inst sg13g2_tiehi "scan_lockup_${index}_${chain_lockups}_tie" $location]
      set tie_net [new_net "scan_lockup_${index}_${chain_lockups}_reset_n"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [new_net "scan_lockup_${index}_${chain_lockups}_q"]
      [$latch findITerm Q] connect $previous_net
      incr chain_lockups
    }
    if {$previous ne "" && [dict exists $second_stage $previous] && [dict get $second_stage $previous] ne $inst} {
      error "scan: [$previous getName] is not followed by its second stage"
    }
    connect_pin $inst SCD $previous_net
    connect_pin $inst SCE $scan_en_net
    set previous_net [q_net $inst]
    set previous $inst
  }
  if {[dict exists $second_stage $previous]} {
    error "scan: chain $index ends on the synchronizer stage [$previous getName]"
  }
  connect_scan_out "scan_out\[$index\]" $previous_net
  lassign [port_center "scan_out\[$index\]"] x y
  incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
  set wire_um [expr {$wire / double($dbu)}]
  set wire_total [expr {$wire_total + $wire_um}]
  puts $report [join [list $index [llength $chain] $chain_lockups [format %.0f $wire_um] \
    [[lindex $chain 0] getName] [$previous getName]] \t]
  incr lockups $chain_lockups
  incr index
}
close $report

# chain order, one register a line, for the shift test
set order [open $results/stitch/order.txt w]
set index 0
foreach chain $chains {
  foreach inst $chain {
    puts $order "$index [$inst getName]"
  }
  incr index
}
close $order

# scan enable tree, a buffer at the centre of each group of loads
set fanout_limit 8
set loads {}
foreach iterm [$scan_en_net getITerms] {
  lassign [center_of [$iterm getInst]] x y
  lappend loads [list $iterm $x $y]
}
set level 0
set port_box [[$block findBTerm scan_en] getBBox]
while {[llength $loads] > 1} {
  set cell [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]
  set next {}
  set group_index 0
  foreach group [bisect $loads $fanout_limit] {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]))}]
    # the root buffer stands at the port
    if {[llength $loads] <= $fanout_limit} {
      set x [expr {[$port_box xMax] + 2 * $dbu}]
      set y [$port_box yMin]
    }
    set buffer [new_inst $cell "scan_en_buffer_${level}_$group_index" [list $x $y]]
    set net [new_net "scan_en_${level}_$group_index"]
    [$buffer findITerm X] connect $net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    set input [$buffer findITerm A]
    $input connect $scan_en_net
    lappend next [list $input $x $y]
    incr group_index
  }
  set loads $next
  incr level
}
puts [format "scan: %d chains, %d registers, %d lockup latches, %.0f um of chain wire by Manhattan distance, scan enable tree of %d levels" \
  [llength $chains] [llength $registers] $lockups $wire_total $level]

# Placement repair buffered the tied scan pins and the constant scan outputs,
# which stitching rewired; buffers and inverters left without a load go.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [string match u_spare* [$inst getName]]} {
      continue
    }
    set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
puts "scan: $removed buffers and inverters without a load removed"

# supplies of the buffers, lockup latches and tie cells that stitching added
global_connect

detailed_placement
check_placement

save_stage stitch
