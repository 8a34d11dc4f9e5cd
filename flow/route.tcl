source [file join [file dirname [info script]] timing.tcl]

read_corners {slow fast}
read_db $results/cts/$design.odb
set ::clock_tree_built 1
read_modes

# Signals and clocks stay on Metal2 to Metal5; TopMetal1 carries the grid and
# TopMetal2 belongs to the chip.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 is kept the emptiest, since crowding it slows detailed routing most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

file mkdir $results/grt
global_route -verbose -congestion_report_file $results/grt/congestion.rpt
estimate_parasitics -global_routing
report_slack grt

# Repair on the global routes, with setup margin for the sign-off's maximum
# wire values, and the routes of the cells that changed made again.
set setup_margin 0.2
set hold_margin 0.1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_slack grt_repair

# antennas, with diodes where a wire alone does not cure it
set diode sg13g2_antennanp
repair_antennas $diode -ratio_margin 30
check_antennas -report_file $results/grt/antenna.txt
save_stage grt

# Decap fills every gap of four sites or more, and plain fill the rest, ahead
# of the router, so that the router sees their Metal1 shapes.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# The router cures the antennas that its own wires leave, by metal bridges
# and diodes, at the end of the route.
file mkdir $results/route
detailed_route -output_drc $results/route/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
check_antennas -report_file $results/route/antenna.txt

# the database is written ahead of extraction, which drops the router's patches
save_stage route
extract_parasitics -ext_model_file $rc_rules
write_spef $results/route/$design.spef
read_spef $results/route/$design.spef
report_slack route
