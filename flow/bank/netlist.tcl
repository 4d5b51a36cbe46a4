source [file dirname [info script]]/load.tcl

set stage 10_placed
if {[info exists ::env(BANK_STAGE)]} {
  set stage $::env(BANK_STAGE)
}
open_stage $stage

# taps carry no logic
write_verilog -remove_cells [list $tap_master] $::env(NETLIST)
