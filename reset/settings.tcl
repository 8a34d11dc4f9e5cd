# Release 1.9 takes the outline, macros, pins, grid and spare grid of releases
# 1.6 to 1.8; its constraints bound the core reset into the first stage of
# its synchronizer as data.
set sdc_dir reset

# The tables' read path is the block's worst: their clock landed 0.23 ns ahead
# of the phasor registers with 0.6 ns planned, so the single-port macros are
# clocked 0.8 ns early, as the two-port banks were.
set sram_early [dict create $sram_2p 0.8 $sram_1p 0.8]

# The builder's default slew aim gave 105 ps at the registers and a clock
# network of 7.66 mW, 0.4 mW above release 1.7's. A load ratio of 0.7 raises
# the aim by a sixth, within the 150 ps clock-pin limit, and gave 124 ps and
# 7.17 mW in a trial.
lappend clock_tree_options -load_ratio 0.7
