set corners {SS FF}
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clocks.tcl
set ::clock_tree_built 1
open_stage 12_grt

set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count 4
detailed_route -output_drc $build/13_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
  -skip_antennas -verbose 1
check_wiring

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_clock_spread "route SS" SS
report_clock_spread "route FF" FF
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 13_route
