# clock tree
# Balancing ignores the time behind the clock gates, which takes the tree of
# core_clk from about 900 cells to about 660. The register port's tree is
# then built again with the defaults, since the port registers of axi_clk
# fall outside the port skew bound without the gates' time.
set clock_tree_options {-no_insertion_delay}
set clock_tree_again axi_clk

# Power recovery behind the route keeps a setup floor at the flow's
# parasitics. Its repair aims higher, because the extracted wires of the
# resized cells read about 0.03 ns worse than its estimate.
set recover_setup_floor 0.15
set recover_setup_margin 0.2
