source [file join [file dirname [info script]] timing.tcl]

read_corners {slow fast}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_modes

set db [ord::get_db]
set block [ord::get_db_block]
set twins [dict create {*}$scan_twins]
set eco_dir $results/eco
file mkdir $eco_dir

# the cones of the new registers, as the patched netlist has them
source $::env(ECO_CONE)

proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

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

# start state: every cell's place, and the fill
set start_places {}
set fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} {
    lappend fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
  } else {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] $master]
  }
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

set start_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}
puts "eco: start has [dict size $start_places] cells and [llength $fill] fill and decap cells"

set routing_layers {-signal Metal2-Metal5 -clock Metal2-Metal5}
set_routing_layers {*}$routing_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# new cells and nets
set added {}
proc new_cell {master name} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  lappend ::added $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block [db_name $name]]
  if {$net eq "NULL"} {
    error "eco: cannot create net $name"
  }
  return $net
}

# Nets keep the patched netlist's names where those are free, such as the new
# registers' outputs; synthesis's numbered nets get a prefix.
set nets {}
foreach name $eco_internal {
  if {[string index $name 0] eq "_" || [$block findNet [db_name $name]] ne "NULL"} {
    dict set nets $name [new_net "eco_net$name"]
  } else {
    dict set nets $name [new_net $name]
  }
}

# cone inputs: registers that the release has, and the new cells' trees
set class_pins {clock {} reset {} scan_enable {}}
foreach {name kind} $eco_boundary {
  switch [lindex $kind 0] {
    register {
      set inst [$block findInst [db_name [lindex $kind 1]]]
      if {$inst eq "NULL"} {
        error "eco: register [lindex $kind 1] is not in the layout"
      }
      set net [[$inst findITerm [lindex $kind 2]] getNet]
      if {$net eq "NULL"} {
        error "eco: [lindex $kind 1] drives nothing"
      }
      dict set nets $name $net
    }
    class {
      dict set nets $name [list class [lindex $kind 1]]
    }
    default {
      error "eco: cone input $name is a [lindex $kind 0], which the ECO does not connect"
    }
  }
}

set sequential {}
foreach cell $eco_sequential {
  lassign $cell name master pins
  if {[dict exists $twins $master]} {
    set master [dict get $twins $master]
  }
  set inst [new_cell $master $name]
  dict set sequential $name $inst
  foreach {pin net} $pins {
    set target [dict get $nets $net]
    if {[lindex $target 0] eq "class"} {
      dict lappend class_pins [lindex $target 1] [$inst findITerm $pin]
    } else {
      connect $inst $pin $target
    }
  }
  if {[$inst findITerm SCE] ne "NULL" && $master ne $clock_gate} {
    dict lappend class_pins scan_enable [$inst findITerm SCE]
  }
}

foreach cell $eco_cone {
  lassign $cell name master pins
  set inst [new_cell $master "eco$name"]
  foreach {pin net} $pins {
    set target [dict get $nets $net]
    if {[lindex $target 0] eq "class"} {
      error "eco: cone cell $name reads the [lindex $target 1]"
    }
    connect $inst $pin $target
  }
}
puts "eco: [dict size $sequential] registers and clock gates and [llength $eco_cone] cone cells added"

# Read multiplexer: CLIP_COUNT and the version are patched at the response
# register's input, since copying the whole read multiplexer would take
# hundreds of cells. Word 7 of the control space returns the count and
# answers OKAY, and ID's version field reads 0x02.
proc register {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no register $name"
  }
  return $inst
}

proc q {name} {
  return [[[register $name] findITerm Q] getNet]
}

proc gate {master name inputs} {
  set inst [new_cell $master "eco_read_$name"]
  set out [new_net "eco_read_${name}_net"]
  foreach {pin net} $inputs {
    connect $inst $pin $net
  }
  set output [expr {[string match *nor* $master] || [string match *nand* $master] || [string match *inv* $master] ? "Y" : "X"}]
  if {[$inst findITerm $output] eq "NULL"} {
    set output Y
  }
  connect $inst $output $out
  return $out
}

set address {}
for {set bit 2} {$bit <= 12} {incr bit} {
  dict set address $bit [q "u_bridge.req_addr\[$bit\]\$_DFF_P_"]
}
set upper_zero [gate sg13g2_nor4_1 upper_zero [list A [dict get $address 12] B [dict get $address 11] \
  C [dict get $address 10] D [dict get $address 9]]]
set middle_zero [gate sg13g2_nor4_1 middle_zero [list A [dict get $address 8] B [dict get $address 7] \
  C [dict get $address 6] D [dict get $address 5]]]
set low_zero [gate sg13g2_nor3_1 low_zero [list A [dict get $address 4] B [dict get $address 3] C [dict get $address 2]]]
set low_seven [gate sg13g2_and3_1 low_seven [list A [dict get $address 4] B [dict get $address 3] C [dict get $address 2]]]
set control_low [gate sg13g2_and2_1 control_low [list A $upper_zero B $middle_zero]]
set word_seven [gate sg13g2_and2_1 word_seven [list A $control_low B $low_seven]]
set word_zero [gate sg13g2_and2_1 word_zero [list A $control_low B $low_zero]]
set table_wait [q "u_regs.table_wait_q\$_DFF_PP0_"]
set read_seven [gate sg13g2_nor2b_1 read_seven [list A $table_wait B_N $word_seven]]
set read_id [gate sg13g2_nor2b_1 read_id [list A $table_wait B_N $word_zero]]

proc patch_input {name tag master inputs} {
  set inst [register $name]
  set old [[$inst findITerm D] getNet]
  set new [gate $master $tag [string map [list OLD $old] $inputs]]
  connect $inst D $new
}

for {set bit 0} {$bit < 16} {incr bit} {
  set count [[[dict get $sequential "u_regs.clip_count_q\[$bit\]\$_DFF_PP0_"] findITerm Q] getNet]
  patch_input "u_regs.rsp_rdata_q\[$bit\]\$_DFF_P_" count_$bit sg13g2_a21o_1 [list A1 $read_seven A2 $count B1 OLD]
}
# version 0x01 to 0x02: bit 8 falls and bit 9 rises for ID
set version_low [[[register "u_regs.rsp_rdata_q\[8\]\$_DFF_P_"] findITerm D] getNet]
patch_input "u_regs.rsp_rdata_q\[9\]\$_DFF_P_" version_bit_9 sg13g2_or2_1 [list A $read_id B OLD]
set inst [register "u_regs.rsp_rdata_q\[8\]\$_DFF_P_"]
connect $inst D [gate sg13g2_nor2b_1 version_bit_8 [list A $read_id B_N $version_low]]
# word 7 no longer answers SLVERR
patch_input "u_regs.rsp_err_q\$_DFF_P_" error sg13g2_nor2b_1 [list A $word_seven B_N OLD]

# Each new cell goes beside the cells it connects to. Registers follow their
# inputs only, so that the flags stay at the rotator and carry their long
# wire after the register.
proc neighbours {inst} {
  set places {}
  set registered [expr {[$inst findITerm CLK] ne "NULL"}]
  foreach iterm [$inst getITerms] {
    if {$registered && [$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [loads $net] > 20} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell isPlaced]} {
        lappend places [center $cell]
      }
    }
  }
  return $places
}

foreach pass {1 2 3 4 5 6 7 8} {
  foreach inst $added {
    set places [neighbours $inst]
    if {[llength $places] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach place $places {
      incr x [lindex $place 0]
      incr y [lindex $place 1]
    }
    $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $added {
  if {![$inst isPlaced]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

# Clock, reset and scan enable: each pin joins the nearest net of its tree
# that has room under the fanout limit of eight. The flags take an ungated
# core_clk leaf that drives registers. The count's clock gate joins the net of
# the response register's gate, whose branch has the same form (gate, root
# buffer, leaf buffers) and which the tree drives early to make up for the
# buffers, so the count arrives with the response register that reads it.
set fanout_limit 8
proc attach {pins candidates} {
  foreach iterm $pins {
    set inst [$iterm getInst]
    set here [center $inst]
    set best NULL
    set best_distance 0
    foreach net $candidates {
      if {[loads $net] >= $::fanout_limit} {
        continue
      }
      set source [driver $net]
      set d [distance $here [center $source]]
      if {$best eq "NULL" || $d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
    if {$best eq "NULL"} {
      error "eco: no net with room for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    connect $inst [[$iterm getMTerm] getName] $best
    puts [format "eco: %s/%s on %s, %.0f um from its driver" [$inst getName] [[$iterm getMTerm] getName] \
      [$best getName] [expr {$best_distance / 1000.0}]]
  }
}

proc register_leaves {} {
  set leaves {}
  foreach net [$::block getNets] {
    if {![string match clknet_leaf_*_core_clk [$net getName]]} {
      continue
    }
    set gates 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $::clock_gate} {
        incr gates
      }
    }
    if {$gates == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc reset_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[[$iterm getMTerm] getName] eq "RESET_B" && [regexp {^u_(regs|rotator)\..*\$_DFFE?_P[PN]0} $name]} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

proc scan_enable_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[string match scan_en_* [$net getName]] && [driver $net] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

set gate_inst [dict get $sequential "u_regs.u_clip_gate.u_cell"]
set flag_clock {}
foreach iterm [dict get $class_pins clock] {
  set inst [$iterm getInst]
  if {$inst eq $gate_inst} {
    attach [list $iterm] [list [[[register u_regs.u_rsp_gate.u_cell] findITerm CLK] getNet]]
  } elseif {[string match u_rotator.* [$inst getName]]} {
    lappend flag_clock $iterm
  } else {
    error "eco: clock of [$inst getName] is not planned"
  }
}
attach $flag_clock [register_leaves]

# The count's registers hang on a root buffer and two leaf buffers below
# their clock gate, as the tree builds the other gated branches.
set gated_clock [[$gate_inst findITerm GCLK] getNet]
set gated_registers {}
foreach iterm [$gated_clock getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend gated_registers [$iterm getInst]
  }
}
set gated_registers [lsort -command {apply {{a b} {
  expr {[lindex [center $a] 0] - [lindex [center $b] 0]}
}}} $gated_registers]

set root [new_cell sg13g2_buf_8 "clkbuf_eco_clip_root"]
set root_net [new_net "clknet_eco_clip_root"]
$root_net setSigType CLOCK
connect $root A $gated_clock
connect $root X $root_net
$root setLocation {*}[center $gate_inst]
$root setPlacementStatus PLACED

set leaf_count [expr {([llength $gated_registers] + $fanout_limit - 1) / $fanout_limit}]
for {set leaf 0} {$leaf < $leaf_count} {incr leaf} {
  set group [lrange $gated_registers [expr {$leaf * $fanout_limit}] [expr {($leaf + 1) * $fanout_limit - 1}]]
  set buffer [new_cell sg13g2_buf_4 "clkbuf_eco_clip_$leaf"]
  set net [new_net "clknet_eco_clip_$leaf"]
  $net setSigType CLOCK
  connect $buffer A $root_net
  connect $buffer X $net
  set x 0
  set y 0
  foreach inst $group {
    connect $inst CLK $net
    incr x [lindex [center $inst] 0]
    incr y [lindex [center $inst] 1]
  }
  $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
  $buffer setPlacementStatus PLACED
}

attach [dict get $class_pins reset] [reset_nets]
attach [dict get $class_pins scan_enable] [scan_enable_nets]

# Scan: the new registers join the chain of the nearest core_clk register of
# their unit, in a row between it and its chain predecessor.
proc chain_of {inst} {
  # walk back along scan data to the chain's input port
  set steps 0
  set cell $inst
  while {$steps < 2000} {
    set net [[$cell findITerm SCD] getNet]
    set source [driver $net]
    while {$source ne "NULL" && [[$source getMaster] getName] ni [concat [dict values $::twins] sg13g2_dllrq_1]} {
      set input [$source findITerm A]
      if {$input eq "NULL"} {
        error "eco: scan path of [$inst getName] passes [[$source getMaster] getName]"
      }
      set net [$input getNet]
      set source [driver $net]
    }
    if {$source eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]} [$bterm getName] -> chain]} {
          return [list $chain $steps]
        }
      }
      error "eco: scan path of [$inst getName] ends on [$net getName]"
    }
    if {[[$source getMaster] getName] eq "sg13g2_dllrq_1"} {
      set cell $source
      set net [[$cell findITerm D] getNet]
      set cell [driver $net]
    } else {
      set cell $source
    }
    incr steps
  }
  error "eco: no scan input behind [$inst getName]"
}

set chain_growth {}
proc splice {registers unit} {
  set here {0 0}
  foreach inst $registers {
    set here [list [expr {[lindex $here 0] + [lindex [center $inst] 0]}] [expr {[lindex $here 1] + [lindex [center $inst] 1]}]]
  }
  set here [list [expr {[lindex $here 0] / [llength $registers]}] [expr {[lindex $here 1] / [llength $registers]}]]
  set best NULL
  foreach inst [$::block getInsts] {
    if {$inst in $::added || ![string match "$unit.*" [$inst getName]]} {
      continue
    }
    if {[[$inst getMaster] getName] ni [dict values $::twins]} {
      continue
    }
    # core_clk registers only, and never behind a lockup latch
    set scan_source [driver [[$inst findITerm SCD] getNet]]
    if {$scan_source eq "NULL" || [[$scan_source getMaster] getName] eq "sg13g2_dllrq_1"} {
      continue
    }
    set d [distance $here [center $inst]]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  # nearest neighbour order from the register that leads into the row
  set order {}
  set left $registers
  set from [driver [[$best findITerm SCD] getNet]]
  set place [center $from]
  while {[llength $left]} {
    set next [lindex $left 0]
    foreach inst $left {
      if {[distance $place [center $inst]] < [distance $place [center $next]]} {
        set next $inst
      }
    }
    lappend order $next
    set left [lsearch -all -inline -exact -not $left $next]
    set place [center $next]
  }
  set chain [lindex [chain_of $best] 0]
  set previous [[$best findITerm SCD] getNet]
  foreach inst $order {
    connect $inst SCD $previous
    set previous [[$inst findITerm Q] getNet]
  }
  connect $best SCD $previous
  dict incr ::chain_growth $chain [llength $order]
  puts "eco: [llength $order] registers into chain $chain ahead of [$best getName]"
}

set count_registers {}
set flag_registers {}
dict for {name inst} $sequential {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[string match u_regs.* $name]} {
    lappend count_registers $inst
  } else {
    lappend flag_registers $inst
  }
}
splice $count_registers u_regs
splice $flag_registers u_rotator

# new chain lengths for the shift simulation
set chains_in [open $::env(ECO_CHAINS_IN)]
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

# supplies of the new cells
global_connect

# Placement: the fill and decap come out, every start cell is locked, and the
# legalizer moves only the new cells into free sites.
foreach item $fill {
  odb::dbInst_destroy [$block findInst [lindex $item 0]]
}

# Repair can shift a start buffer by a site while it buffers the buffer's net;
# such a cell goes back to its start place before the new cells are legalized.
proc legalize {} {
  set returned 0
  dict for {name place} $::start_places {
    set inst [$::block findInst $name]
    if {[$inst getLocation] ne [lrange $place 0 1]} {
      $inst setLocation {*}[lrange $place 0 1]
      incr returned
    }
    $inst setPlacementStatus FIRM
  }
  puts "eco: $returned start cells returned to their place"
  detailed_placement
  dict for {name place} $::start_places {
    [$::block findInst $name] setPlacementStatus [lindex $place 3]
  }
  set moved {}
  dict for {name place} $::start_places {
    set inst [$::block findInst $name]
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {$now ne [list {*}[lrange $place 0 2] [lindex $place 4]]} {
      lappend moved "$name from [lrange $place 0 2] [lindex $place 4] to $now"
    }
  }
  if {[llength $moved]} {
    error "eco: [llength $moved] start cells moved or resized:\n[join $moved \n]"
  }
}
legalize
global_route -end_incremental
estimate_parasitics -global_routing
report_slack eco_place

# Repair touches only the new cells and the nets whose pins the ECO changed,
# since every start cell keeps its master and place and no other net is
# buffered.
proc hold_start_cells {value} {
  dict for {name place} $::start_places {
    [$::block findInst $name] setDoNotTouch $value
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {$value && [dict exists $::start_pins $name] && [dict get $::start_pins $name] eq [net_pins $net]} {
      $net setDoNotTouch 1
    } else {
      $net setDoNotTouch 0
    }
  }
}
hold_start_cells 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.1
legalize
global_route -end_incremental
hold_start_cells 0
estimate_parasitics -global_routing
report_slack eco_repair

# Fill and decap that no new cell overlaps go back under their own names, and
# new fill closes the gaps.
set boxes {}
set eco_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend eco_cells [$inst getName]
  }
}
set replaced {}
set restored 0
foreach item $fill {
  lassign $item name master x y orient
  set cell [$db findMaster $master]
  set right [expr {$x + [$cell getWidth]}]
  set top [expr {$y + [$cell getHeight]}]
  set overlap 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $right > $x0 && $y < $y1 && $top > $y0} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    lappend replaced $name
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType DIST
  incr restored
}
filler_placement -prefix ECO_FILL_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

set report [open $eco_dir/replaced_fill.txt w]
puts $report [join [lsort $replaced] \n]
close $report
set report [open $eco_dir/added_cells.txt w]
puts $report [join [lsort $eco_cells] \n]
close $report
set new_fill 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILL_* [$inst getName]]} {
    incr new_fill
  }
}
puts "eco: [llength $eco_cells] cells added, [llength $replaced] fill and decap cells replaced, $restored kept, $new_fill new fill cells"

# every net whose pins changed loses its wires and is routed again
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets rerouted"
save_stage eco_place

# detailed route of the nets without wires, and the antennas that it leaves
file mkdir $results/route
detailed_route -output_drc $results/route/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
set antennas [check_antennas -report_file $results/route/antenna.txt]
puts "eco: $antennas antenna violations after the route"
save_stage route
