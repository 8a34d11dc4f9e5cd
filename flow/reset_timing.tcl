# The core reset asserts just after a core_clk edge, when the synchronizer's
# second stage falls. It must reach every SRAM's A_MEN and every chan_*
# register's D as data, on paths that meet setup and hold, so that the macros
# are idle and the channel output is cleared on the next edge. The registers
# that the reset clears change their outputs later, through clear arcs, which
# the timer leaves out by default; those paths are reported after the check
# and not judged, since the macro samples no other pin while A_MEN is low and
# the chan_* registers take their reset as data.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(RESET_TIMING_CORNER)
set case $::env(RESET_TIMING_CASE)

# libraries of the corner
if {$corner eq "slow"} {
  set cells sg13g2_stdcell_slow_1p08V_125C
  set macros slow_1p08V_125C
} elseif {$corner eq "fast"} {
  set cells sg13g2_stdcell_fast_1p32V_m40C
  set macros fast_1p32V_m55C
} else {
  error "reset_timing: unknown corner $corner"
}
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$macros.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$macros.lib

# final netlist and parasitics
read_verilog $::env(RESET_TIMING_NETLIST)
link_design agrigento_chan
read_spef $::env(RESET_TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(RESET_TIMING_SDC)

# A bad input: 6.5 ns of setup uncertainty on core_clk leaves the paths 0.64 ns.
if {$case eq "tight_clock"} {
  set_clock_uncertainty -setup 6.5 [get_clocks core_clk]
} elseif {$case ne "design"} {
  error "reset_timing: unknown case $case"
}

set start [get_pins -quiet {u_core_reset.stage2_q*/CLK}]
if {[llength $start] != 1} {
  error "reset_timing: found [llength $start] clock pins of the synchronizer's second stage"
}

proc driver_of {net} {
  set found {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      lappend found $pin
    }
  }
  return $found
}

# the registers that drive the chan_* ports, through the port buffers, and
# the D pins among theirs that a tie cell does not hold
proc port_register {port} {
  set net [get_nets [get_full_name $port]]
  while 1 {
    set driver [driver_of $net]
    if {[llength $driver] != 1} {
      error "reset_timing: no single driver behind [get_full_name $port]"
    }
    set cell [get_cells -of_objects [lindex $driver 0]]
    if {[llength [get_pins -quiet [get_full_name $cell]/CLK]] == 1} {
      return [get_full_name $cell]
    }
    set input [get_pins -quiet [get_full_name $cell]/A]
    if {[llength $input] != 1} {
      error "reset_timing: [get_full_name $cell] behind [get_full_name $port] is neither a register nor a buffer"
    }
    set net [get_nets -of_objects $input]
  }
}
set chan_registers [lsort -unique [lmap port [get_ports chan_*] { port_register $port }]]
if {[llength $chan_registers] != 38} {
  error "reset_timing: [llength $chan_registers] registers drive the chan_* ports, expected 38"
}
set targets {}
set tied 0
foreach register $chan_registers {
  set pin [get_pins $register/D]
  set driver [driver_of [get_nets -of_objects $pin]]
  if {[llength $driver] == 1 && [string match sg13g2_tie* [get_property [get_lib_cells -of_objects [get_cells -of_objects [lindex $driver 0]]] name]]} {
    incr tied
    continue
  }
  lappend targets [list chan $pin]
}
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macros] != 4} {
  error "reset_timing: [llength $macros] SRAM macros, expected 4"
}
foreach macro $macros {
  lappend targets [list sram [get_pins [get_full_name $macro]/A_MEN]]
}

# the reset as data, setup and hold, to each target
set report [open $::env(RESET_TIMING_REPORT) w]
puts $report "pin\tkind\tsetup_ns\thold_ns"
set failed 0
set worst {}
foreach target $targets {
  lassign $target kind pin
  set name [get_full_name $pin]
  set values {}
  foreach delay {max min} {
    set paths [find_timing_paths -from $start -to $pin -path_delay $delay]
    if {[llength $paths] == 0} {
      puts "reset_timing: the synchronized reset does not reach $name as data"
      set failed 1
      lappend values ""
      continue
    }
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    lappend values $slack
    if {$slack < 0} {
      set failed 1
    }
    if {![dict exists $worst $kind,$delay] || $slack < [lindex [dict get $worst $kind,$delay] 0]} {
      dict set worst $kind,$delay [list $slack $name]
    }
  }
  puts $report "$name\t$kind\t[join $values \t]"
}
close $report
foreach kind {sram chan} {
  set count [llength [lsearch -all -index 0 $targets $kind]]
  set line [format "reset_timing: %s %s, %d pins" $corner $kind $count]
  foreach {delay check} {max setup min hold} {
    if {[dict exists $worst $kind,$delay]} {
      lassign [dict get $worst $kind,$delay] slack name
      append line [format ", worst %s %.3f ns at %s" $check $slack $name]
    }
  }
  puts $line
}
puts "reset_timing: $tied chan_* registers with a tied D left out"

# not judged: what the cleared registers change through their clear arcs
set sta_preset_clear_arcs_enabled 1
foreach {label pins} [list \
    "SRAM pins other than A_MEN" [get_pins -quiet -of_objects $macros -filter "direction == input && name != A_MEN && name != A_CLK"] \
    "chan_* register D pins" [lmap target [lsearch -all -inline -index 0 $targets chan] { lindex $target 1 }]] {
  set paths [find_timing_paths -from $start -to $pins -path_delay max -group_path_count 1]
  if {[llength $paths] > 0} {
    set path [lindex $paths 0]
    puts [format "reset_timing: %s %s, not judged: with the clear arcs, worst setup %.3f ns at %s" $corner $label \
      [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
  }
}

puts "reset_timing: [expr {$failed ? "FAIL" : "PASS"}] ($corner, $case)"
exit $failed
