source flow/top/load.tcl
set ::clock_tree_built 1
open_stage 5_grt

detailed_route -output_drc $build/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_wiring

# hold at the ingress ports and the rams is close to its margin, so routed repair takes what
# extraction shows; setup keeps 30 ps because the crossbar wires into the banks lost up to 27 ps
# from the global routing estimate to extraction
set extraction [list -ext_model_file $platform/rcx_patterns.rules]
repair_routed_timing -setup_margin 30 -hold_margin 5 -extract_args $extraction \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
check_wiring

extract_parasitics -for_timing {*}$extraction
report_clock_spread "route" SS
report_clock_spread "route" FF
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $build/6_route.timing.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $build/6_route.timing.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 6_route
