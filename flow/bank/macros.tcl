source [file dirname [info script]]/load.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# rams by master and path, ordered by index
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $ram_master && [string match $ram_pattern [$inst getName]]} {
    lappend rams $inst
  }
}
if {[llength $rams] != 8} {
  error "expected 8 $ram_master instances, found [llength $rams]"
}
proc ram_index {inst} {
  set numbers [regexp -all -inline {[0-9]+} [$inst getName]]
  set value 0
  foreach number $numbers {
    set value [expr {$value * 16 + $number}]
  }
  return $value
}
set rams [lsort -command {apply {{a b} {expr {[ram_index $a] - [ram_index $b]}}}} $rams]

# band geometry: ram 2r faces east, ram 2r+1 faces west across row r's channel
set ram_width [expr {[[[lindex $rams 0] getMaster] getWidth] / double($dbu)}]
set ram_height [expr {[[[lindex $rams 0] getMaster] getHeight] / double($dbu)}]
set channel [expr {($core_right - $core_left - 4 * $ram_width - $ram_spine_gap - $ram_back_gap - $ram_spine_gap) / 2.0}]
set middle [expr {$core_top - $core_bottom - 2 * $ram_height}]
puts [format "macros: channel %.2f um, middle band %.2f um" $channel $middle]

# snap to the site and to the M4 track pitch so that ram pins sit on tracks
proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}
set slice_x [list [expr {$core_left + $ram_spine_gap}] \
  [expr {$core_left + $ram_spine_gap + 2 * $ram_width + $channel + $ram_back_gap}]]
set band_y [list [expr {$core_top - $ram_height}] $core_bottom]
for {set index 0} {$index < 8} {incr index} {
  set inst [lindex $rams $index]
  set row [expr {$index / 2}]
  set side [expr {$index % 2}]
  set x [expr {[lindex $slice_x [expr {$row % 2}]] + $side * ($ram_width + $channel)}]
  set y [lindex $band_y [expr {$row / 2}]]
  set x [snap $x 0.432]
  set y [expr {$row / 2 == 0 ? floor($y / 2.16) * 2.16 : ceil($y / 2.16) * 2.16}]
  $inst setOrient [expr {$side == 0 ? "MY" : "R0"}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macros: %s row %d %s at %.3f %.3f" [$inst getName] $row [$inst getOrient] $x $y]
}

# keep-outs around the rams
cut_rows -halo_width_x $ram_halo -halo_width_y $ram_halo

save_stage 2_macros
