source flow/top/load.tcl
set ::clock_tree_built 1
open_stage 7_fill

check_placement -verbose
check_wiring
drt::check_drc -output_file $build/final_drc.rpt

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_clock_spread "final" SS
report_clock_spread "final" FF
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build/final.timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $build/final.timing.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage final
write_verilog -remove_cells {FILLER* TAPCELL*} $build/final.v
