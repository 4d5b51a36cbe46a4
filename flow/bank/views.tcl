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

# mean clock arrival at the flops from the clk pin, clock gates and rams left out, for the top's
# budget view
set times {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || [string match fakeram* $master]} continue
  lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
set context [open $views/eca_bank_$corner.context w]
puts $context [format "period %.1f" [get_property [get_clocks clk] period]]
puts $context [format "insertion %.1f" [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]]
puts $context "flops [llength $times]"
close $context
