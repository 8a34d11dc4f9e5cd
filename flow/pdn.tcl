source [file join [file dirname [info script]] setup.tcl]

read_db $results/scan/$design.odb

# supplies of every cell, macro, tap and fill; the array supply of the SRAMs joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core: rails, TopMetal1 straps as the block's supply pins, Metal5 straps that tie them across
# The static drop stays under 1 % even if the straps were fed at the die's edges only, so the
# widths follow the current limits and the vertical tracks that each rail's via stack takes.
set row_height 3.78
set tm1_width 2.2
set tm1_pitch 100.0
set tm1_offset 25.0
set m5_width 1.4
set m5_pitch [expr {26 * $row_height}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset
# Metal5 straps run midway between two rails on a pitch of whole rows: the rails' via stacks to TopMetal1
# pass beside them, and a wider strap or one off the row grid leaves rails unconnected
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch $m5_pitch \
  -offset [expr {13 * $row_height + $row_height / 2.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs: Metal5 straps across their Metal4 supply pins, tied to the TopMetal1 straps above
set sram_m5_pitch 20.0
set sram_m5_offset 5.0
define_pdn_grid -name sram -macro -cells "$sram_2p $sram_1p" -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $m5_width -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn
