source [file join [file dirname [info script]] settings.tcl]

set mode $::env(COVER_MODE)
set report [open $::env(COVER_REPORT) w]

foreach lef $lefs {
  read_lef $lef
}
read_def $::env(COVER_DEF)

foreach lib [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/${sram_2p}_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/${sram_1p}_slow_1p08V_125C.lib] {
  read_liberty $lib
}

# Every exception is recorded with its file and the line on which it starts.
# The timer reads a constraint file command by command, and a command inside
# a branch knows only its own text, with each continued line joined by a
# space. The line is found by joining the file's lines alike.
set exceptions {}
proc record {command arguments frame} {
  if {[dict exists $frame file]} {
    set file [dict get $frame file]
  } else {
    set file [info script]
  }
  regsub -all {\\\n[ \t]*} [string trim [dict get $frame cmd]] " " wanted
  set stream [open $file r]
  set number 0
  set start 0
  set joined ""
  while {[gets $stream text] >= 0} {
    incr number
    if {$joined eq ""} {
      set start $number
    }
    if {[string index $text end] eq "\\"} {
      append joined [string trimleft [string range $text 0 end-1]] " "
      continue
    }
    append joined [string trimleft $text]
    if {[string trim $joined] eq $wanted} {
      close $stream
      lappend ::exceptions [list $command [file tail $file] $start $arguments]
      return
    }
    set joined ""
  }
  close $stream
  error "$command not found in $file"
}
foreach command {set_max_delay set_false_path set_multicycle_path set_case_analysis set_disable_timing set_clock_groups} {
  rename ::sta::$command ::sta::${command}_as_read
  proc ::sta::$command {args} [format {
    record %1$s $args [info frame -1]
    uplevel 1 [linsert $args 0 ::sta::%1$s_as_read]
  } $command]
  catch {rename ::$command ""}
  interp alias {} ::$command {} ::sta::$command
}

read_spef $::env(COVER_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_dir/${design}_$mode.sdc
set_propagated_clock [all_clocks]

proc option {arguments name} {
  set index [lsearch -exact $arguments $name]
  if {$index < 0} {
    return {}
  }
  return [lindex $arguments [expr {$index + 1}]]
}

proc names {objects} {
  set result {}
  foreach object $objects {
    lappend result [get_full_name $object]
  }
  return $result
}

# The launch clock is the one in the start path's tag; a port that starts a
# path carries the clock of its input delay, and is listed as the port.
proc cover {arguments min_max} {
  set from [option $arguments -from]
  set to [option $arguments -to]
  set path_ends [find_timing_paths -from $from -to $to -path_delay $min_max \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set endpoints [dict create]
  set pairs [dict create]
  set worst {}
  foreach path_end $path_ends {
    set start [[$path_end path] start_path]
    set start_pin [$start pin]
    set launch [lindex [split [$start tag]] 3]
    if {[$start_pin is_top_level_port]} {
      set launch "port [get_full_name $start_pin]"
    }
    set capture [get_name [$path_end target_clk]]
    dict incr pairs "$launch -> $capture"
    if {$launch eq $capture} {
      incr ::inside
    }
    dict set endpoints [get_full_name [$path_end pin]] 1
    set slack [$path_end slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return [list [dict size $endpoints] $pairs $worst [dict keys $endpoints]]
}

puts $report "mode $mode, corner slow, [llength $exceptions] exception commands"
set inside 0
set all_endpoints [dict create]
set total 0
foreach exception $exceptions {
  lassign $exception command file line arguments
  set where "$file:$line $command"
  switch $command {
    set_max_delay {
      lassign [cover $arguments max] count pairs worst endpoints
    }
    set_false_path {
      # lift the false path for the count, then set it again
      set from [option $arguments -from]
      set to [option $arguments -to]
      set checks {}
      if {[lsearch -exact $arguments -hold] < 0} {
        lappend checks max
      }
      if {[lsearch -exact $arguments -setup] < 0} {
        lappend checks min
      }
      unset_path_exceptions -from $from -to $to {*}[lmap check $checks {
        expr {$check eq "max" ? "-setup" : "-hold"}
      }]
      set found [dict create]
      set pairs [dict create]
      foreach check $checks {
        lassign [cover $arguments $check] count check_pairs worst check_endpoints
        foreach endpoint $check_endpoints {
          dict set found $endpoint 1
        }
        set pairs [dict merge $pairs $check_pairs]
      }
      set endpoints [dict keys $found]
      set count [llength $endpoints]
      ::sta::set_false_path_as_read {*}$arguments
    }
    set_case_analysis {
      puts $report "$where [names [lindex $arguments end]] = [lindex $arguments 0]: a constant, no endpoint"
      continue
    }
    default {
      error "$where: no count for $command"
    }
  }
  incr total $count
  foreach endpoint $endpoints {
    dict set all_endpoints $endpoint 1
  }
  if {$count == 0} {
    puts $report "$where: matches no path"
  } elseif {$command eq "set_max_delay"} {
    puts $report "$where: $count endpoints, worst slack against the bound [format %.3f [expr {$worst * 1e9}]] ns"
  } else {
    puts $report "$where: $count endpoints"
  }
  dict for {pair paths} $pairs {
    puts $report "  $pair: $paths"
  }
}
puts $report "total $total endpoints over the exceptions, [dict size $all_endpoints] distinct"
puts $report "paths launched and captured by one clock: $inside"
close $report
