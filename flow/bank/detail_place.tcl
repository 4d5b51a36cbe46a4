source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/../common/spares.tcl
open_stage 9_repair

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_placement
optimize_mirroring

# spare cells
insert_spares 20 clk
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 10_placed
