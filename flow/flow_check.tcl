source [file join [file dirname [info script]] setup.tcl]

read_db $results/$::env(FLOW_STAGE)/$design.odb
read_constraints
estimate_parasitics -placement

# every endpoint timed, every cell legal, every supply pin on the grid
check_setup -unconstrained_endpoints -verbose
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set open {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open] > 0} {
  error "flow check: [llength $open] supply pins open, such as [lindex $open 0]"
}
puts "flow check: $::env(FLOW_SDC) on the $::env(FLOW_STAGE) layout"
