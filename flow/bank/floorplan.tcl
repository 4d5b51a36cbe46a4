source [file dirname [info script]]/load.tcl

read_views
read_verilog $::env(BANK_NETLIST)
link_design eca_bank
read_constraints

# outline
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# outline from the netlist: scan flops, taps and macros at the target utilization
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match $scan_flops [$master getName]]} {
    incr flops
  }
}
set scan_area [expr {$flops * (0.3645 - 0.2916)}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set tap_area [expr {0.01 * $core_area}]
set needed [expr {($cell_area + $scan_area + $tap_area + $macro_area) / $target_utilization}]
puts [format "outline: cells %.0f um2, %d flops (+%.0f um2 scan), macros %.0f um2" \
  $cell_area $flops $scan_area $macro_area]
puts [format "outline: core %.0f um2 now, %.0f um2 at %.0f%% (%.1f x %.1f um at 1.5)" \
  $core_area $needed [expr {100 * $target_utilization}] [expr {sqrt($needed / 1.5)}] \
  [expr {sqrt($needed / 1.5) * 1.5}]]

save_stage 1_floorplan
