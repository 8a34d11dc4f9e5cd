source [file join [file dirname [info script]] timing.tcl]

set stage $::env(SKEW_STAGE)
read_corners {slow typ fast}
read_db $results/$stage/$design.odb
set ::clock_tree_built 1
read_modes
read_spef $results/$stage/$design.spef

# {early late} of a clock's rising edge at a pin, in one scene
proc arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

# clock gates drive a clock and are no sinks of the tree
proc clock_gate {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# registers whose data come from a port or go to one, in the scene's mode
proc port_registers {scene} {
  set found {}
  set inputs [get_ports -quiet {ddc_* fb_in_* s_axil_* scan_in* scan_en}]
  foreach end [find_timing_paths -from $inputs -scenes $scene -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set found [get_full_name [[$end pin] instance]] 1
  }
  foreach end [find_timing_paths -to [all_outputs] -scenes $scene -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set found [get_full_name [[$end startpoint] instance]] 1
  }
  return [dict keys $found]
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}

set report [open $results/$stage/clock_tree.txt w]
set columns [list clock mode corner registers "insertion min" "insertion mean" "insertion max" skew \
  "port registers" "port spread" "macros early"]
puts $report [join $columns \t]
puts [join $columns " | "]
foreach scene [sta::scenes] {
  set name [$scene name]
  set mode [expr {[string match shift_* $name] ? "shift" : "func"}]
  set corner [string map {shift_ ""} $name]
  set ports [port_registers $name]
  foreach clock {core_clk axi_clk} {
    set latencies {}
    set earliest ""
    set latest ""
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_full_name [$pin instance]]
      if {$cell in $::macros || [clock_gate [$pin instance]]} {
        continue
      }
      set times [arrival $pin $clock $name]
      if {$times eq ""} {
        continue
      }
      lassign $times early late
      dict set latencies $cell [expr {($early + $late) / 2.0}]
      set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
      set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
    }
    set values [dict values $latencies]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    set spread 0.0
    set port_count 0
    foreach cell $ports {
      if {[dict exists $latencies $cell]} {
        set spread [expr {max($spread, abs([dict get $latencies $cell] - $mean))}]
        incr port_count
      }
    }
    set early_macros {}
    if {$clock eq "core_clk"} {
      foreach macro $macros {
        set pin [get_pins $macro/A_CLK]
        set times [arrival $pin $clock $name]
        if {$times ne ""} {
          lappend early_macros [format %.3f [expr {$mean - ([lindex $times 0] + [lindex $times 1]) / 2.0}]]
        }
      }
    }
    set row [list $clock $mode $corner [llength $values] [format %.3f $earliest] [format %.3f $mean] \
      [format %.3f $latest] [format %.3f $skew] $port_count [format %.3f $spread] [join $early_macros " "]]
    puts $report [join $row \t]
    puts [join $row " | "]
  }
}
close $report
