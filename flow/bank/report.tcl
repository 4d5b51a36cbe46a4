source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clocks.tcl
set ::clock_tree_built 1
open_stage final

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_clock_spread "final $corner"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
