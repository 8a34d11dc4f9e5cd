source [file join [file dirname [info script]] settings.tcl]

set results $::env(FLOW_RESULTS)
set_thread_count $::env(FLOW_THREADS)

# kit views: the slow corner times setup and hold, the fast corner hold
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_cells {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set corner_srams {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
proc corner_libs {corner} {
  set cells [dict get $::corner_cells $corner]
  set srams [dict get $::corner_srams $corner]
  return [list \
    $::kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib \
    $::kit/sg13g2_sram/lib/${::sram_2p}_$srams.lib \
    $::kit/sg13g2_sram/lib/${::sram_1p}_$srams.lib]
}

# no repair may use the antenna diode or the bus keeper
proc read_corners {corners} {
  set ::corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use {sg13g2_antennanp sg13g2_sighold}
}

# The functional constraints take the corners' own scenes; shift mode gets one
# scene a corner before its constraints are read, so that repair sees the scan
# paths and the scan enable tree. Read again behind the tree, the port delays
# count from the mean arrival.
set modes {func shift}
proc read_modes {} {
  set scenes [lmap scene [sta::scenes] { $scene name }]
  foreach mode $::modes {
    if {$mode ne [lindex $::modes 0] && "${mode}_[lindex $::corners 0]" ni $scenes} {
      set_mode $mode
      foreach corner $::corners {
        define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner]
      }
    }
    read_sdc -mode $mode $::sdc_dir/${::design}_$mode.sdc
  }
  set_mode func
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}

  # The router's estimates can follow the extraction rules by a command of
  # its own, kept in a hook that the make include names.
  if {[info exists ::env(FLOW_ESTIMATES)]} {
    source $::env(FLOW_ESTIMATES)
  }
}

set rc_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

proc save_stage {stage} {
  set folder $::results/$stage
  file mkdir $folder
  write_db $folder/$::design.odb
  write_def $folder/$::design.def
  write_verilog $folder/$::design.v
}

proc report_slack {stage} {
  set folder $::results/$stage
  file mkdir $folder
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "%s: %-10s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f" $stage $name \
      [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
      [sta::worst_slack -min -scene $name] [sta::total_negative_slack -min -scene $name]]
  }
  report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $folder/setup.txt
  report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} > $folder/hold.txt
}
