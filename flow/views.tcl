source [file join [file dirname [info script]] timing.tcl]

set folder $results/views
file mkdir $folder

# Timing views are written one corner a session: with several loaded, every
# view gets the slow corner's clock to output, which hides hold at the top.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  read_corners [list $corner]
  read_db $results/final/$design.odb
  set ::clock_tree_built 1

  # The integration's own drivers replace the inputs' driving cell, which the
  # timing model would otherwise count into every arc.
  file mkdir $folder/sdc_$corner
  foreach name [list ${design}_func.sdc ${design}_common.sdc] {
    set in [open $sdc_dir/$name]
    set out [open $folder/sdc_$corner/$name w]
    foreach line [split [read $in] \n] {
      if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $out $line
      }
    }
    close $in
    close $out
  }
  read_sdc $folder/sdc_$corner/${design}_func.sdc
  read_spef $results/final/$design.spef
  write_timing_model -library_name ${design}_$corner $folder/${design}_$corner.lib

  # The model leaves out each reset's bound to its synchronizers (one core
  # period, clock latency ignored, no hold check) and gives the reset pins
  # plain setup and hold arcs net of the clock insertion. Their arcs are taken
  # instead from a second model with ideal clocks, as setup values alone, so
  # that the chip can bound them as the block does.
  set reset_ports {core_rst_n axi_rst_n}
  set_false_path -hold -from [get_ports $reset_ports]
  unset_propagated_clock [all_clocks]
  file mkdir $results/views_$corner
  set reset_model $results/views_$corner/resets.lib
  write_timing_model -library_name ${design}_$corner $reset_model

  set in [open $folder/${design}_$corner.lib]
  set text [read $in]
  close $in
  set in [open $reset_model]
  set reset_text [read $in]
  close $in

  # reset pins spliced in, with their table templates renamed
  set templates {}
  foreach port $reset_ports {
    set blocks {}
    foreach source [list $text $reset_text] {
      set start [string first "\n    pin(\"$port\") \{\n" $source]
      set end [string first "\n    \}\n" $source $start]
      if {$start < 0 || $end < 0} {
        error "views: no pin $port in a timing model"
      }
      lappend blocks $start [expr {$end + 6}]
    }
    lassign $blocks start end reset_start reset_end
    set block [string range $reset_text $reset_start $reset_end]
    foreach name [lsort -unique [regexp -all -inline {template_\d+} $block]] {
      if {![regexp "\n  lu_table_template\\($name\\) \\{\n.*?\n  \\}\n" $reset_text definition]} {
        error "views: no table template $name in $reset_model"
      }
      dict set templates $name [string map [list "($name)" "(reset_$name)"] [string trim $definition \n]]
    }
    set block [regsub -all {\m(template_\d+)} $block {reset_\1}]
    set text [string replace $text $start $end $block]
  }
  set first [string first "\n  lu_table_template(" $text]
  set text [string replace $text $first $first "\n[join [dict values $templates] \n]\n"]
  set out [open $folder/${design}_$corner.lib w]
  puts -nonewline $out $text
  close $out
} else {
  # abstract, netlist, parasitics and constraints
  read_corners {slow fast}
  read_db $results/final/$design.odb
  set ::clock_tree_built 1
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} $folder/$design.v
  file copy -force $results/final/$design.spef $folder/$design.spef
  # the copy keeps its source's date, which would leave make judging it stale
  file mtime $folder/$design.spef [clock seconds]

  # The port budgets of the written constraints name one reference pin a
  # clock for both corners. It is chosen with the parasitics read and both
  # corners loaded, so that it arrives near the mean at either corner, as the
  # pins that sign-off's timing finds at each corner do.
  read_spef $results/final/$design.spef
  read_modes

  # With two corners loaded the writer names the slow library on each driving
  # cell. The chip reads these constraints at either corner, so the cell is
  # named alone, as in the committed constraints.
  foreach mode $modes {
    set file $folder/${design}_$mode.sdc
    write_sdc -mode $mode $file
    set in [open $file]
    set text [read $in]
    close $in
    set out [open $file w]
    puts -nonewline $out [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
    close $out
  }
}
