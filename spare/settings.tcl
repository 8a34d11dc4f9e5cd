# spare clusters: columns and rows of the grid over the core, and the row in the delay channel
set spare_grid {8 6}
set spare_channel_x {110.0 310.0 510.0}

# revision cells, one tie-high and tie-low pair for each version bit
set revision_prefix u_regs.u_revision
