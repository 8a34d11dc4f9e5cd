# Release 1.7 takes release 1.6's outline, macros, pins, grid and spare grid
# unchanged; the self-test's logic is placed with the rest.
