# The mean arrival at the registers moves with the routed clock wires, so the constraints
# are read again before the repair on global-route parasitics.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# The HB delay cells serve hold only, and stay out of the setup repair.
set_dont_use [get_lib_cells */HB*]
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -hold

# Setup repair's rebuffering can leave a long net over the slew limit, which detailed
# routing then makes worse; a second pass with margin takes them back under it.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

check_placement
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
