source flow/top/load.tcl
set ::clock_tree_built 1
open_stage 6_route

# plain fillers of each threshold flavour, as decaps placed after routing can break spacing to the wires
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

save_stage 7_fill
