source [file join [file dirname [info script]] settings.tcl]

set views $::env(VIEW_DIR)
set folder $::env(READBACK_DIR)
set corner $::env(READBACK_CORNER)
set side $::env(READBACK_SIDE)
file mkdir $folder

# kit views at each corner
set corner_cells {slow slow_1p08V_125C fast fast_1p32V_m40C}
set corner_srams {slow slow_1p08V_125C fast fast_1p32V_m55C}
set cells $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_cells $corner].lib

# A slack may differ by table interpolation and by the pins' lumped loads.
# The model holds each input net as one pin capacitance, so the driving cell
# is timed into the whole net while the model's arcs already hold the net's
# wire delay. On axi_clk (0.112 pF, the largest pin) that moves every
# axi_clk port by about 20 ps at either corner.
set tolerance 0.030

# worst slack over the paths from an input or to an output, or none
proc port_slack {port kind} {
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $kind]
  } else {
    set ends [find_timing_paths -to $port -path_delay $kind]
  }
  if {![llength $ends]} {
    return none
  }
  set worst [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]
  return [format %.4f [sta::time_sta_ui $worst]]
}

proc port_figures {} {
  set clocks [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
  set rows {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $clocks} {
      dict set rows $name [list [get_property $port direction] [port_slack $port max] [port_slack $port min]]
    }
  }
  return $rows
}

if {$side eq "block"} {
  # the routed block flat, with the final parasitics and the functional constraints
  foreach library [list $cells $kit/sg13g2_sram/lib/${sram_2p}_[dict get $corner_srams $corner].lib \
      $kit/sg13g2_sram/lib/${sram_1p}_[dict get $corner_srams $corner].lib] {
    read_liberty $library
  }
  read_verilog $views/$design.v
  link_design $design
  read_spef $views/$design.spef
  set ::clock_tree_built 1

  # Both sides take the hand-off constraints, whose budgets count from one
  # reference pin a clock chosen near the mean at both corners. The register
  # nearest this corner's mean alone can arrive tens of picoseconds apart from
  # it, late or early, so its offset is reported and not counted as a
  # difference of the view.
  source /opt/signoff/sdc.tcl
  read_sdc $views/${design}_func.sdc

  # the budgets count from the clock arrival at this register pin, late for setup and early for hold
  set out [open $folder/block_$corner.tsv w]
  foreach clock [all_clocks] {
    set reference [lindex [at_mean_arrival [get_name $clock]] end]
    puts $out [format "reference\t%s\t%s\t%.4f\t%.4f" [get_name $clock] [get_full_name $reference] \
      [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise]]
  }
  # and at each reference pin that the hand-off constraints name
  set text [read [open $views/${design}_func.sdc]]
  foreach name [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]] {
    regexp {\{([^\}]*)\}} $name -> pin_name
    set pin [get_pins $pin_name]
    puts $out [format "pin\t%s\t%.4f\t%.4f" $pin_name \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  dict for {name figures} [port_figures] {
    puts $out [join [list port $name {*}$figures] \t]
  }
  close $out
  puts "timing: block figures at the $corner corner in $folder/block_$corner.tsv"
  exit
}

# the block as one cell of a top that has its ports, driven by the kit's cells
read_liberty $cells
read_liberty $views/${design}_$corner.lib
set cell [lindex [get_lib_cells */$design] 0]
set ports {}
set declarations {}
set connections {}
set pins {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_bus_bit] || [$port is_pwr_gnd]} {
    continue
  }
  set name [$port name]
  set direction [get_property $port direction]
  set range ""
  if {[$port is_bus]} {
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      set bit [$members next]
      lappend bits [regsub {.*\[(\d+)\]$} [$bit name] {\1}]
      lappend pins "[$bit name] $direction"
    }
    $members finish
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  } else {
    lappend pins "$name $direction"
  }
  lappend ports $name
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
$iterator finish

set out [open $folder/top_$corner.v w]
puts $out "module ${design}_top ([join $ports {, }]);"
puts $out [join $declarations \n]
puts $out "  $design u_block (\n[join $connections ,\n]\n  );"
puts $out "endmodule"
close $out
read_verilog $folder/top_$corner.v
link_design ${design}_top

set failures {}

# the model's pins against the abstract's
set lef_pins [split [string trim [read [open $folder/lef_pins.txt]]] \n]
foreach pin [lsort $pins] {
  if {$pin ni $lef_pins} {
    lappend failures "pin $pin of the timing view is not in the abstract"
  }
}
foreach pin $lef_pins {
  if {$pin ni $pins} {
    lappend failures "pin $pin of the abstract is not in the timing view"
  }
}

# block figures and reference arrivals
set block {}
foreach line [split [string trim [read [open $folder/block_$corner.tsv]]] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "reference"} {
    set clock [lindex $fields 1]
    set mean_pin($clock) [lindex $fields 2]
    lassign [lrange $fields 3 4] late($clock) early($clock)
  } elseif {[lindex $fields 0] eq "pin"} {
    lassign [lrange $fields 2 3] pin_late([lindex $fields 1]) pin_early([lindex $fields 1])
  } else {
    dict set block [lindex $fields 1] [lrange $fields 2 end]
  }
}

# The hand-off constraints give the port budgets. Counted from the block's
# register clock pins there, they are moved here to the clock edge at the
# cell by the reference pin's arrival in the routed block. The derates stay
# in, as the chip applies them: the model's delay arcs are nominal and its
# checks already derated.
set text [string map [list "\\\n" " "] [read [open $views/${design}_func.sdc]]]
set left_out {}
set pin_bounds {}
foreach line [split $text \n] {
  set command [lindex [split $line] 0]
  switch -- $command {
    create_clock - set_clock_uncertainty - set_propagated_clock - set_case_analysis - set_timing_derate -
    set_driving_cell - set_load {
      eval $line
    }
    set_input_delay - set_output_delay {
      if {[regexp {^(\S+) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$} $line -> command value head pin_name tail]} {
        if {![info exists pin_late($pin_name)]} {
          error "timing: no block arrival for the reference pin $pin_name"
        }
        if {[string match "* -min *" "$head "]} {
          set shift $pin_early($pin_name)
        } else {
          set shift $pin_late($pin_name)
        }
        if {$command eq "set_input_delay"} {
          set value [expr {$value + $shift}]
        } else {
          set value [expr {$value - $shift}]
        }
        set line "$command $value $head$tail"
      }
      eval $line
    }
    set_max_delay - set_false_path {
      # An exception from a port to inner pins, such as a reset's bound to its
      # synchronizers, is applied by the chip to the cell's pin of that port,
      # as the integration notes give it. The view carries the inner part as
      # the pin's setup value. Every other exception names inner pins only
      # and stays out.
      set pattern {^(\S+)(.*?) +-from \[get_ports \{([^\}]+)\}\] +-to \[.*\]( [0-9.]+)?$}
      if {[regexp $pattern $line -> command options port value]} {
        set bound [join [list $command {*}$options -to "\[get_pins u_block/$port\]" {*}$value]]
        dict lappend pin_bounds $port $bound
        eval $bound
      } else {
        dict incr left_out $command
      }
    }
    "" - current_design {
    }
    default {
      if {![string match "#*" $command]} {
        dict incr left_out $command
      }
    }
  }
}

# every port against the block, within the tolerance
dict for {port bounds} $pin_bounds {
  set bounds [lsort -unique $bounds]
  foreach bound $bounds {
    puts "timing: chip's bound on the cell: $bound"
  }
  if {[llength [lsearch -all -glob $bounds "set_max_delay *"]] > 1} {
    lappend failures "port $port has several delay bounds, which one pin of the cell cannot carry"
  }
}
# each hand-off reference pin against the register nearest this corner's mean
set references {}
foreach line [split $text \n] {
  if {[regexp {\-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> clock pin_name]} {
    dict set references $clock $pin_name
  }
}
dict for {clock pin_name} $references {
  puts [format "timing: %s reference %s, %+.1f ps late and %+.1f ps early against %s, this corner's mean register" \
    $clock $pin_name [expr {1000 * ($pin_late($pin_name) - $late($clock))}] \
    [expr {1000 * ($pin_early($pin_name) - $early($clock))}] $mean_pin($clock)]
}

set model [port_figures]
set out [open $folder/compare_$corner.tsv w]
puts $out "port\tdirection\tsetup_block\tsetup_model\thold_block\thold_model"
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $block] [dict keys $model]]]] {
  if {![dict exists $block $name] || ![dict exists $model $name]} {
    lappend failures "port $name is timed on one side only"
    continue
  }
  lassign [dict get $block $name] direction setup_block hold_block
  lassign [dict get $model $name] - setup_model hold_model
  puts $out [join [list $name $direction $setup_block $setup_model $hold_block $hold_model] \t]
  foreach check {setup hold} {
    set a [set ${check}_block]
    set b [set ${check}_model]
    if {($a eq "none") != ($b eq "none")} {
      lappend failures "$name $check: block $a, model $b"
    } elseif {$a ne "none" && abs($a - $b) > $tolerance} {
      lappend failures [format "%s %s: block %.3f, model %.3f ns" $name $check $a $b]
    }
  }
}
close $out

# worst slack per port group on each side, and the largest difference
set groups {}
dict for {name figures} $block {
  set group [regsub {\[\d+\]$} $name {}]
  if {[string match s_axil_* $group]} {
    set group "s_axil [lindex $figures 0]s"
  }
  dict lappend groups $group $name
}
foreach group [lsort [dict keys $groups]] {
  set line [format "timing: %-18s" $group]
  foreach check {setup hold} index {1 2} {
    set worst_block {}
    set worst_model {}
    set largest 0.0
    foreach name [dict get $groups $group] {
      set a [lindex [dict get $block $name] $index]
      set b [lindex [dict get $model $name] $index]
      if {$a eq "none" || $b eq "none"} {
        continue
      }
      if {$worst_block eq "" || $a < $worst_block} {
        set worst_block $a
      }
      if {$worst_model eq "" || $b < $worst_model} {
        set worst_model $b
      }
      if {abs($b - $a) > abs($largest)} {
        set largest [expr {$b - $a}]
      }
    }
    if {$worst_block eq ""} {
      append line [format " %s none" $check]
    } else {
      append line [format " %s block %7.3f model %7.3f largest difference %+6.1f ps" $check $worst_block $worst_model \
        [expr {$largest * 1000}]]
    }
  }
  puts $line
}

puts "timing: constraints left out of the model's session: $left_out"
foreach failure [lrange $failures 0 19] {
  puts "timing: FAIL $failure"
}
if {[llength $failures] > 20} {
  puts "timing: FAIL and [expr {[llength $failures] - 20}] more"
}
if {[llength $failures]} {
  puts "timing: [llength $failures] mismatches at the $corner corner"
  exit 1
}
puts "timing: PASS at the $corner corner, every port within [expr {$tolerance * 1000}] ps of the block"
