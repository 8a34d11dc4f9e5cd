# core_clk at 7.143 ns
set sdc_dir grade

# The 2P banks read in 6.89 ns derated, so they are clocked 0.8 ns early. The
# tables keep the same read margin with 0.6 ns.
set sram_early [dict create $sram_2p 0.8 $sram_1p 0.6]
