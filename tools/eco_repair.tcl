# Repair on the routed database: each round repairs on extracted parasitics, routes what it
# changed and extracts again, and a round that makes things worse is taken back. The logic
# and the clock tree stay: sizes, buffers and pin swaps only, no rebuilt cones, no moves of
# unchanged cells and no tree changes at the end of setup repair.
set repair_args [list -skip_remap -skip_last_gasp -skip_cell_moves]
set extract_args [list -ext_model_file $::env(ECO_RCX)]

# The HB delay cells serve hold only, and stay out of the setup repair.
set_dont_use [get_lib_cells */HB*]
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -skip_hold \
  -extract_args $extract_args -repair_args $repair_args
unset_dont_use [get_lib_cells */HB*]
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args $extract_args -repair_args $repair_args
