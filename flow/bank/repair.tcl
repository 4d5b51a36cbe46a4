source [file dirname [info script]]/load.tcl
open_stage 8_scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# electrical repair, ports buffered, then legal placement
buffer_ports
repair_design
detailed_placement
improve_placement

# setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -skip_pin_swap
report_worst_slack -max
report_tns

save_stage 9_repair
