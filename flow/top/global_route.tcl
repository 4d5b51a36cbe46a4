source flow/top/load.tcl
set ::clock_tree_built 1
open_stage 4_cts

set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/5_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_spread "routed guides" SS
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# repair on the routes, then put the changed nets back on them
global_route -start_incremental
set_dont_touch [get_nets -of_objects [all_inputs]]
repair_timing -setup -setup_margin 20 -skip_cell_moves
repair_timing -hold -hold_margin 5 -skip_cell_moves
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_grt_incremental.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_clock_spread "grt" SS
report_clock_spread "grt" FF
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $build/5_grt.timing.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $build/5_grt.timing.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 5_grt
