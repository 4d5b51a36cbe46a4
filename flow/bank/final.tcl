source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
open_stage 14_fill

check_placement -verbose
check_wiring
drt::check_drc -output_file $build/final_drc.rpt

save_stage final
write_verilog $build/final.v
