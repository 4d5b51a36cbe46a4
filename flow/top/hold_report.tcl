source flow/top/load.tcl
source flow/common/hold.tcl
set ::clock_tree_built 1

# one stage in one mode, scan_en held as the mode holds it
set stage $::env(HOLD_STAGE)
set mode $::env(SIGNOFF_MODE)
open_stage $stage
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
if {[regexp {route|fill|final} $stage]} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} elseif {[string match *grt* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_hold_classes "$stage $mode" FF 10
