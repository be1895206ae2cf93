set previous_stage cts
set with_fast_corner 1
source flow/open.tcl

set ::clock_tree_built 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer M5

global_route -congestion_report_file $build_dir/global_route_congestion.rpt -verbose

# The constraints are read again behind the tree, so that the port budgets
# count from the mean clock arrival at the port registers.
estimate_parasitics -global_routing
read_sdc $func_sdc
set_propagated_clock [all_clocks]
report_slack_by_clock routed_estimate

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $routed_setup_margin
repair_with_fast_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/global_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_design_area
report_slack_by_clock global_route
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 1

write_db $build_dir/global_route.odb
