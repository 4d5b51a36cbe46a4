# bank placements of the routed top: one master, four copies, the west pair mirrored
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]

set banks {}
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match eca_bank* [$master getName]]} {
    lappend banks $inst
    lappend masters [$master getName]
  }
}
set masters [lsort -unique $masters]

puts [format "%-8s %-10s %10s %10s %6s %6s  %s" instance master x_um y_um orient side result]
set failed 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks] {
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  set side [expr {([$box xMin] + [$box xMax]) / 2 < $centre ? "west" : "east"}]
  set expected [expr {$side eq "west" ? "MY" : "R0"}]
  set orient [$inst getOrient]
  set result ok
  if {$orient ne $expected} {
    set result "FAIL, expected $expected"
    set failed 1
  }
  puts [format "%-8s %-10s %10.3f %10.3f %6s %6s  %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient $side $result]
}

if {[llength $banks] != 4} {
  puts "bank instances: FAIL, [llength $banks] placements, expected 4"
  set failed 1
}
if {[llength $masters] != 1} {
  puts "bank instances: FAIL, masters [join $masters {, }], expected one"
  set failed 1
}
if {!$failed} {
  puts "bank instances: pass, 4 placements of $masters"
}
exit $failed
