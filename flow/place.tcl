source [file join [file dirname [info script]] setup.tcl]

read_db $results/pdn/$design.odb
read_constraints
set_routing_layers -signal [join $signal_layers -]

# global placement
global_placement -timing_driven -density 0.70
save_stage global_place

# a buffer at every port, so that no port meets logic directly
buffer_ports -inputs -outputs

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
save_stage place

# timing on the legal places
estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]
report_stage place

# congestion estimate from a global route with the router's layer adjustments
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -verbose -congestion_report_file $results/place/congestion.rpt
