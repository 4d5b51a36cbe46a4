source [file dirname [info script]]/load.tcl
open_stage 10_placed

# one corner a session, or the fast view takes the slow clock-to-output
set views $::env(BANK_VIEWS)
estimate_parasitics -placement
write_timing_model -library_name eca_bank_$corner $views/eca_bank_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/eca_bank.lef
}
