source [file join [file dirname [info script]] settings.tcl]

set results $::env(FLOW_RESULTS)
set_thread_count $::env(FLOW_THREADS)

# slow corner
set slow_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/${sram_2p}_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/${sram_1p}_slow_1p08V_125C.lib]

foreach lib $slow_libs {
  read_liberty $lib
}

# no repair may use the antenna diode or the bus keeper
set_dont_use {sg13g2_antennanp sg13g2_sighold}

proc read_constraints {} {
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}

  # the router's own estimates from the extraction rules, kept in a hook that the make include names
  if {[info exists ::env(FLOW_ESTIMATES)]} {
    source $::env(FLOW_ESTIMATES)
  }
}

set rc_rules $platform/rcx_patterns.rules

proc save_stage {stage} {
  set folder $::results/$stage
  file mkdir $folder
  write_db $folder/$::design.odb
  write_def $folder/$::design.def
}
