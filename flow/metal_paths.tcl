source [file join [file dirname [info script]] timing.tcl]

read_corners {slow fast}
read_db $results/final/$design.odb
set ::clock_tree_built 1
read_modes
read_spef $results/final/$design.spef

# Worst setup and hold through each net that the metal stage touched, in each
# mode over both corners. Tie and revision nets carry constants and have no
# path.
set block [ord::get_db_block]
set file [open $results/metal/touched_nets.txt]
set names [lsearch -all -inline -not [split [read $file] \n] {}]
close $file

set report [open $results/final/new_paths.tsv w]
puts $report "net\tmode\tsetup_ns\tsetup_endpoint\thold_ns\thold_endpoint"
set worst {}
foreach mode $modes {
  set_mode $mode
  foreach name $names {
    if {[string match {*tie_*} $name] || [string match u_regs.u_revision* $name]} {
      continue
    }
    set net [get_nets -quiet [string map {\\ {}} $name]]
    if {$net eq ""} {
      error "metal_paths: no net $name in the timing graph"
    }
    set row [list $name $mode]
    foreach {delay key} {max setup min hold} {
      set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
      if {[llength $paths] == 0} {
        lappend row - -
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      lappend row [format %.3f $slack] [get_full_name [get_property $path endpoint]]
      if {![dict exists $worst $mode $key] || $slack < [dict get $worst $mode $key]} {
        dict set worst $mode $key $slack
      }
    }
    puts $report [join $row \t]
  }
}
close $report
foreach mode $modes {
  foreach key {setup hold} {
    if {![dict exists $worst $mode $key]} {
      error "metal_paths: no $key path through the new nets in $mode mode"
    }
    puts [format "metal_paths: %s %s worst %.3f ns" $mode $key [dict get $worst $mode $key]]
  }
}
