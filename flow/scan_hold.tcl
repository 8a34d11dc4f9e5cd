# worst shift-mode hold on the scan data pins, at the fast corner, from a final netlist and its parasitics
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
read_verilog $::env(SCAN_HOLD_NETLIST)
link_design agrigento_chan
read_spef $::env(SCAN_HOLD_SPEF)
set ::clock_tree_built 1
read_sdc constraints/agrigento_chan_shift.sdc

set ends [find_timing_paths -path_delay min -to [get_pins */SCD] -group_path_count 100000 -endpoint_path_count 1]
set slacks [lsort -real [lmap end $ends { sta::time_sta_ui [$end slack] }]]
set under [llength [lmap slack $slacks { if {$slack < 0.1} { set slack } else { continue } }]]
puts [format "scan hold: %d scan data pins, worst %.3f ns, tenth worst %.3f ns, %d under 0.1 ns" \
  [llength $slacks] [lindex $slacks 0] [lindex $slacks 9] $under]
report_checks -path_delay min -to [get_pins */SCD] -format end -group_path_count 3
