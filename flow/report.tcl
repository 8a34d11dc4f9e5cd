# registers by their name in the RTL; the database escapes the brackets of the flat names
proc registers {pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set plain [string map {\\ {}} [$inst getName]]
    if {[$master isSequential] && ![$master isBlock] && [regexp "^$pattern" $plain]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] == 0} {
    error "report: no register matches $pattern"
  }
  return [get_cells $names]
}

proc macros {pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [regexp "^$pattern" $plain]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] == 0} {
    error "report: no macro matches $pattern"
  }
  return [get_cells $names]
}

proc named_path {title from to} {
  puts "\n$title"
  report_checks -path_delay max -scenes $::scene -from $from -to $to -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 3
}

proc report_stage {stage} {
  # the functional scene at the slow corner, whether or not the session holds more
  set names [lmap item [sta::scenes] {$item name}]
  set ::scene [expr {"slow" in $names ? "slow" : [lindex $names 0]}]
  with_output_to_variable summary {
    puts [format "\n%s: slow corner, func constraints (scene %s)" $stage $::scene]
    puts [format "worst setup slack %.3f ns, total negative slack %.3f ns" \
      [sta::worst_slack -max -scene $::scene] [sta::total_negative_slack -max -scene $::scene]]
    report_design_area
  }
  puts $summary

  with_output_to_variable paths {
    report_checks -path_delay max -scenes $::scene -group_path_count 5 -format full_clock_expanded \
      -fields {fanout capacitance slew} -digits 3

    # the model's step, swap and hold loop
    set loop [registers {u_model\.(d|d1|d2|p|p1|p2)\[}]
    named_path "model loop" $loop $loop

    # the model's registered outputs at their consumers, the phase at the rotator lanes and the bin at the tables
    named_path "model outputs" [registers {u_model\.m_}] [all_registers -data_pins]
    named_path "phase into the rotator lanes" [all_registers -clock_pins] [registers {u_rotator\.table_phasor}]
    named_path "table address" [registers {u_fft\.}] [macros {u_fraction\.u_table_}]

    # bank reads into the capture registers, then the bank multiplexer
    set capture [registers {u_delay\.word_(even|odd)}]
    named_path "bank read to capture" [macros {u_delay\.u_bank_}] $capture
    named_path "bank multiplexer" $capture [registers {u_delay\.d_sample}]

    # the self-test's table read, its access at the macro pins and the compares into its result
    if {![catch {registers {u_mbist\.}}]} {
      named_path "table read to phasor" [macros {u_fraction\.u_table_}] [registers {u_fraction\.phasor}]
      named_path "self-test access" [registers {u_mbist\.(stepping|background|element|second|address)_q}] \
        [macros {u_(delay\.u_bank|fraction\.u_table)_}]
      named_path "self-test compare" [registers {u_(delay\.word_|fraction\.phasor)}] [registers {u_mbist\.}]
    }
  }
  set out [open $::results/$stage/timing.rpt w]
  puts $out $summary
  puts $out $paths
  close $out
}
