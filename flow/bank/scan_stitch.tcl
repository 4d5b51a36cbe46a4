source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/../common/scan.tcl
open_stage 7_global_place

scan_stitch $scan_family $scan_chains $scan_in_port $scan_out_port $sync_ports

# short moves for the new nets
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density -incremental

save_stage 8_scan_stitch
