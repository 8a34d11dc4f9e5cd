# Outline from release 1.6's first netlist at 52 % and 3:2 (478,412 um2 of
# cells and 318,880 um2 of macros), frozen with the RTL.
set frozen_die_height 1030.04

# macros: the banks are the tables' single-port master
set macros [list \
  [list u_delay.u_bank_even    $sram_1p south_west MX] \
  [list u_delay.u_bank_odd     $sram_1p stack      R0] \
  [list u_fraction.u_table_0   $sram_1p north_east R0] \
  [list u_fraction.u_table_1   $sram_1p south_east MX]]

# spare clusters
set spare_grid {7 6}
set spare_channel_x {110.0 310.0}

# clock tree: the gates of the snapshot and coefficient registers go up the tree
set clock_gates_early {u_regs.u_snap_gate.u_cell u_pfb.u_coef_gate.u_cell}
