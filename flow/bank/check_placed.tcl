source [file dirname [info script]]/load.tcl
read_views
open_stage 10_placed

set faults 0

# every endpoint constrained and clocked
if {![check_setup -verbose]} {
  puts "FAULT: check_setup lists unconstrained or unclocked items"
  incr faults
}

# supplies reach every instance
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAULT: supply $net: $message"
    incr faults
  }
}

# macros placed, inside the core, on the grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    puts "FAULT: macro $name is not placed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAULT: macro $name lies outside the core"
    incr faults
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "FAULT: macro $name is off the manufacturing grid"
    incr faults
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "FAULT: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr faults
    }
  }
}
if {[llength $macros] != 8} {
  puts "FAULT: [llength $macros] macros, expected 8"
  incr faults
}

# legal placement of the cells
if {[catch {check_placement -verbose} message]} {
  puts "FAULT: placement: $message"
  incr faults
}

puts "placed bank check: $faults faults"
if {$faults > 0} {
  error "placed bank check failed"
}
