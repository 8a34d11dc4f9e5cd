source [file join [file dirname [info script]] timing.tcl]

read_corners {slow fast}
# a release with a stage behind the route names it
set start route
if {[info exists ::env(FLOW_FINISH_FROM)]} {
  set start $::env(FLOW_FINISH_FROM)
}
read_db $results/$start/$design.odb
set ::clock_tree_built 1
read_modes

file mkdir $results/final

# every new cell on its supply, then the layout's own checks
global_connect
check_placement
set antennas [check_antennas -report_file $results/final/antenna.txt]
detailed_route -check_only -output_drc $results/final/drc.rpt
save_stage final

extract_parasitics -ext_model_file $rc_rules
write_spef $results/final/$design.spef
read_spef $results/final/$design.spef
report_slack final

# named paths at the slow corner, the model loop among them
source [file join [file dirname [info script]] report.tcl]
report_stage final
puts "final: $antennas antenna violations"
