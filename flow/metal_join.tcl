source [file join [file dirname [info script]] setup.tcl]

# release 1.3's layout with the touched nets' new wires
foreach lef $lefs {
  read_lef $lef
}
read_def $results/metal/$design.joined.def

set cells [llength [[ord::get_db_block] getInsts]]
if {$cells != $::env(METAL_CELLS)} {
  error "metal_join: $cells cells, against $::env(METAL_CELLS) in the start"
}
# supplies as the grid step joins them, since a DEF holds no such rule
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}

check_placement
save_stage route
