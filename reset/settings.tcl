# Release 1.9 takes the outline, macros, pins, grid and spare grid of releases
# 1.6 to 1.8; its constraints bound the core reset into the first stage of
# its synchronizer as data.
set sdc_dir reset

# The tables' read path is the block's worst: their clock landed 0.23 ns ahead
# of the phasor registers with 0.6 ns planned, so the single-port macros are
# clocked 0.8 ns early, as the two-port banks were.
set sram_early [dict create $sram_2p 0.8 $sram_1p 0.8]
