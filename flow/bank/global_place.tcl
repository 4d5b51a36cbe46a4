source [file dirname [info script]]/load.tcl
open_stage 6_scan_swap

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density -skip_io
global_placement -timing_driven -density $place_density

save_stage 7_global_place
