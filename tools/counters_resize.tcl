# The router's own repair of the counters' new logic on placement estimates: sizes and buffers
# only, no rebuilt or cloned cones of start logic, no cell moves and no change of the clock tree.
repair_design
repair_timing -setup -setup_margin $::env(COUNTERS_SETUP_MARGIN) -skip_pin_swap -skip_remap -skip_gate_cloning \
  -skip_cell_moves -skip_last_gasp
