source [file dirname [info script]]/load.tcl
open_stage 13_route

# plain fillers of each threshold flavour, as decaps placed after routing can break spacing to the wires
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

save_stage 14_fill
