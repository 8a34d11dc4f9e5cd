# Release 1.7 takes release 1.6's outline, macros, pins, grid and spare grid
# unchanged; the self-test's logic is placed with the rest.

# post-route setup repair ahead of the power recovery: the routed FFT twiddle
# paths came out at 0.10 ns at the flow's parasitics, under the 0.15 ns floor
set recover_setup_repair 0.2
