source [file join [file dirname [info script]] timing.tcl]

read_corners {slow fast}
read_db $results/stitch/$design.odb
read_modes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock trees
# The Liberty fanout limit of 8 binds the tree too, and the skew bound keeps
# the builder from spending skew on data paths, so that the port registers on
# all four edges stay near the mean arrival.
set clock_fanout 8
set clock_skew 0.15
if {![info exists clock_tree_options]} {
  set clock_tree_options {}
}
clock_tree_synthesis -sink_clustering_size $clock_fanout -max_skew $clock_skew -apply_ndr none {*}$clock_tree_options
# a clock whose tree is built again on its own, with the builder's defaults
if {[info exists clock_tree_again]} {
  clock_tree_synthesis -sink_clustering_size $clock_fanout -max_skew $clock_skew -apply_ndr none -clk_nets $clock_tree_again
}

set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The nets from a sink's leaf up to the output of the root buffer, each with
# its late arrival at the slow corner and its fanout.
proc tree_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while 1 {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return $path
    }
    set arrival [get_property [get_pins [pin_name $driver]] arrival_max_rise]
    lappend path [list $net $arrival [llength [loads_of $net]]]
    set inst [$driver getInst]
    if {![tree_cell $inst]} {
      return $path
    }
    set net [[$inst findITerm A] getNet]
  }
}

# A buffer of the tree left without loads is removed, and so on upwards.
proc prune {net} {
  while {[llength [loads_of $net]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "" || ![tree_cell [$driver getInst]]} {
      return
    }
    set inst [$driver getInst]
    set upper [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upper
  }
}

# SRAM clocks early
# The macros' read paths take 6.6 ns of the period and their inputs have
# several nanoseconds to spare, so their clock pins are moved up the tree to
# arrive early by the planned amount, behind a buffer of their own. That also
# covers the macros' hold time on their inputs. The buffer's input is tried on
# each net of the way to the root buffer, and the one nearest the aim is kept.
# The clock port's own net is never tried, so that it stays a stub to the root
# buffer. A buffer there hangs its wire on the block's clock pin, which the
# timing views lump into one pin capacitance.
set early_buffer sg13g2_buf_4
set mean_arrival [mean_clock_arrival core_clk slow]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set target [expr {$mean_arrival - [dict get $sram_early [[$inst getMaster] getName]]}]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  set path [tree_path [lindex $pins 0]]
  set leaves {}
  foreach iterm $pins {
    lappend leaves [$iterm getNet]
  }
  set leaves [lsort -unique $leaves]

  set x 0
  set y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found px py
    incr x $px
    incr y $py
  }
  set location [list [expr {$x / [llength $pins] / double($dbu)}] [expr {$y / [llength $pins] / double($dbu)}]]
  set name [string map {. _} [$inst getName]]
  set buffer [insert_buffer -buffer_cell $early_buffer -load_pins [lmap iterm $pins { get_pins [pin_name $iterm] }] \
    -load_pins_on_diff_nets -location $location -buffer_name ${name}_clock -net_name ${name}_clock]
  set input [[$block findInst [get_full_name $buffer]] findITerm A]

  set best ""
  foreach step $path {
    lassign $step net arrival fanout
    if {[lsearch $leaves $net] < 0 && $fanout >= $clock_fanout} {
      continue
    }
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set reached [get_property [get_pins [pin_name [lindex $pins 0]]] arrival_max_rise]
    set error [expr {abs($reached - $target)}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $net $error]
    }
  }
  $input disconnect
  $input connect [lindex $best 0]
  foreach leaf $leaves {
    prune $leaf
  }
}
# Wide clock gates early
# The builder ignores the time behind the clock gates, so a gate in front of
# several hundred registers, with a tree of its own behind it, leaves them
# about 0.4 ns after the mean: most of the port skew in shift mode. Such a
# gate is moved up the tree behind a buffer of its own, as the SRAM clocks
# are, until its registers' mean arrival is nearest the mean of all.
proc sinks_behind {net} {
  set sinks {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[tree_cell $inst]} {
      lappend sinks {*}[sinks_behind [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc mean_behind {sinks} {
  set total 0.0
  foreach iterm $sinks {
    set total [expr {$total + [get_property [get_pins [pin_name $iterm]] arrival_max_rise]}]
  }
  return [expr {$total / [llength $sinks]}]
}

if {![info exists clock_gates_early]} {
  set clock_gates_early {}
}
foreach name $clock_gates_early {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cts: no clock gate $name"
  }
  set clock_pin [$inst findITerm CLK]
  set sinks [sinks_behind [[$inst findITerm GCLK] getNet]]
  set before [mean_behind $sinks]
  set path [tree_path $clock_pin]
  set leaf [$clock_pin getNet]

  lassign [$clock_pin getAvgXY] found px py
  set location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
  set buffer_name [string map {. _} $name]_clock
  set buffer [insert_buffer -buffer_cell $early_buffer -load_pins [get_pins [pin_name $clock_pin]] \
    -location $location -buffer_name $buffer_name -net_name $buffer_name]
  set input [[$block findInst [get_full_name $buffer]] findITerm A]

  set best ""
  foreach step $path {
    lassign $step net arrival fanout
    if {$net ne $leaf && $fanout >= $clock_fanout} {
      continue
    }
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set error [expr {abs([mean_behind $sinks] - $mean_arrival)}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $net $error]
    }
  }
  $input disconnect
  $input connect [lindex $best 0]
  prune $leaf
  estimate_parasitics -placement
  puts [format "cts: %d registers behind %s at %.3f ns, %.3f ns before, registers at %.3f ns" \
    [llength $sinks] $name [mean_behind $sinks] $before $mean_arrival]
}

estimate_parasitics -placement
foreach inst $macros {
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      puts [format "cts: %s at %.3f ns, registers at %.3f ns" [pin_name $iterm] \
        [get_property [get_pins [pin_name $iterm]] arrival_max_rise] $mean_arrival]
    }
  }
}
report_slack cts_tree

# Repair at both corners and in both modes. Hold is padded by 0.1 ns, which the
# macros' inputs need at sign-off.
set hold_margin 0.1
repair_design
set setup_margin 0.2
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_slack cts
save_stage cts
