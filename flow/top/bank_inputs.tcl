source flow/top/load.tcl
set ::clock_tree_built 1
open_stage final
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# earliest arrival at each bank input from the top's registers, counted from the bank's mean clock
# arrival inside it, as the bank's own minimum input delay counts
set_case_analysis 0 [get_ports scan_en]
foreach bank [get_cells -filter "ref_name == eca_bank" *] {
  set name [get_full_name $bank]
  set clock_pin [get_pins $name/clk]
  set mean [expr {[clock_arrival $clock_pin FF] + $::bank_insertion(FF)}]
  set inputs [get_pins -of_objects $bank -filter "direction == input"]
  set ends [find_timing_paths -path_delay min -scenes FF -to $inputs -group_path_count 100000 -endpoint_path_count 1]
  set groups {}
  foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    regsub {^.*/} $pin {} port
    regsub {\[[0-9]+\]$} $port {} port
    set delivered [expr {[get_property $end arrival] - $mean}]
    if {![dict exists $groups $port] || $delivered < [lindex [dict get $groups $port] 0]} {
      dict set groups $port [list $delivered $pin [get_full_name [get_property $end startpoint]]]
    }
  }
  foreach port [lsort [dict keys $groups]] {
    lassign [dict get $groups $port] delivered pin start
    puts [format "bank input %s %-18s earliest %7.1f ps after the bank's mean clock (%s from %s)" $name $port $delivered $pin $start]
  }
}
