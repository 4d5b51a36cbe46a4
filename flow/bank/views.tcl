source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
open_stage final

# one corner a session, or the fast view takes the slow clock-to-output
set views $::env(BANK_VIEWS)
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name eca_bank_$corner $views/eca_bank_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/eca_bank.lef
}
