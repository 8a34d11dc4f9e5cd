source [file join [file dirname [info script]] setup.tcl]

# The metal stage's edits on release 1.7's synthesized netlist, which has no
# clock tree, no reset buffers and no scan: clock and reset pins go on their
# roots, scan links are left out, and the used spares' scan pins stay tied.
foreach lef $lefs {
  read_lef $lef
}
read_verilog $::env(REPLAY_NETLIST)
link_design $design
set block [ord::get_db_block]

proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc cell {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "retention_replay: no cell $name"
  }
  return $inst
}

proc net {name} {
  set found [$::block findNet [db_name $name]]
  if {$found eq "NULL"} {
    error "retention_replay: no net $name"
  }
  return $found
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "retention_replay: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

source $::env(REPLAY_OBJECTS)
set stepping_register [cell [dict get $pause_objects stepping_register]]
set roots [dict create \
  @sequencer_clock [[pin [cell [dict get $pause_objects gate]] GCLK] getNet] \
  @sequencer_reset [[pin $stepping_register RESET_B] getNet]]

set counts {}
set file [open $::env(REPLAY_EDITS)]
foreach line [split [read $file] \n] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line " "]
  set kind [lindex $fields 0]
  dict incr counts $kind
  switch $kind {
    output {
      lassign $fields - cell_name pin_name net_name
      set iterm [pin [cell $cell_name] $pin_name]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        if {[llength [$old getITerms]] > 1 || [llength [$old getBTerms]] > 0} {
          error "retention_replay: $cell_name/$pin_name already drives [$old getName]"
        }
        $iterm disconnect
      }
      if {[$block findNet [db_name $net_name]] ne "NULL"} {
        error "retention_replay: net $net_name exists"
      }
      $iterm connect [odb::dbNet_create $block $net_name]
    }
    connect {
      lassign $fields - cell_name pin_name target
      set iterm [pin [cell $cell_name] $pin_name]
      if {$target eq "@scan_enable"} {
        dict incr counts tied
        continue
      }
      if {[dict exists $roots $target]} {
        attach $iterm [dict get $roots $target]
      } else {
        attach $iterm [net $target]
      }
    }
    transfer {
      lassign $fields - from to
      set moved {}
      foreach iterm [[net $from] getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend moved $iterm
        }
      }
      if {[llength $moved] == 0} {
        error "retention_replay: $from has no load"
      }
      foreach iterm $moved {
        attach $iterm [net $to]
      }
    }
    scan {
    }
    default {
      error "retention_replay: unknown edit $line"
    }
  }
}
close $file
puts "retention_replay: [join [lmap {kind count} $counts {string cat "$count $kind"}] {, }]"

write_verilog $::env(REPLAY_OUTPUT)
