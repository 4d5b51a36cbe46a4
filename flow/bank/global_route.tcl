set corners {SS FF}
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clocks.tcl
set ::clock_tree_built 1
open_stage 11_cts

set_routing_layers -signal $signal_layers -clock $clock_layers
# the platform's 0.25 left two edges over the adjusted capacity with tracks still free, 0.15 leaves none
set_global_routing_layer_adjustment $signal_layers 0.15
global_route -congestion_report_file $build/12_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_spread "routed guides SS" SS
report_worst_slack -max
report_worst_slack -min
report_tns

# repair on the routes, then put the changed nets back on them
global_route -start_incremental
repair_timing -setup -setup_margin 30 -skip_pin_swap -skip_cell_moves
repair_timing -hold -hold_margin 5 -skip_pin_swap -skip_cell_moves
detailed_placement
global_route -end_incremental -congestion_report_file $build/12_grt_incremental.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_clock_spread "grt SS" SS
report_clock_spread "grt FF" FF
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 12_grt
