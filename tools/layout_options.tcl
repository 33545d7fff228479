# Layout tool options

# Bound the tree's skew, which the tree builder would otherwise spend on setup, and build it
# from buffers alone, so that a bank can be hung on any level of the tree.
# Keep the bound, although the builder's reserve for routing (CTS-0911) takes it up. With -no_timing the
# padded tree routed 7 ps wider, and -max_slew 40 with clusters of 24 added 1,200 buffers without narrowing it.
set ::tree_options {-max_skew 30 -no_inverters}

# Keep repair from moving cells, which would pull them out of their lane bands.
set ::repair_options {-skip_cell_moves}

# Repair the nets under case analysis too, the scan enable and test mode trees, which
# sign-off still holds to the slew limits.
set ::repair_design_options {-case_ports}

# Setup repair on global routes changes only the cells of failing paths, so that it does
# not swap thresholds all over the die for its margin.
set ::groute_setup_options {-few_cells}

# Close every end within reach at placement, because the repair stops at a clock gate enable it cannot mend
set ::place_opt_config {-close_reachable 1}
