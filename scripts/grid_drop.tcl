# Static drop of one supply net of the top, for comparing grid options (not a sign-off check).
# Run in openroad on a database that openroad wrote; environment: DB, NET, OUT (file stem), DIR
# (the folder written by scripts/grid_drop.py). Layer and via resistances are the kit's sheet and
# cut values; each feed point is a 2 um square on its M9 strap.
source $::env(DIR)/power.tcl
source $::env(DIR)/sources.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
  V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
# instances are matched by name; where the layout was rebuilt since the power run, the power of
# instances that are gone is left out, and the solve stops if that is over 2% of the total
set given 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $::watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $::watts $name]
    set given [expr {$given + [dict get $::watts $name]}]
  }
}
set total 0.0
dict for {name watts} $::watts { set total [expr {$total + $watts}] }
puts [format "grid_drop: power given %.2f mW of %.2f mW" [expr {$given * 1e3}] [expr {$total * 1e3}]]
if {$given < 0.98 * $total} { error "power of over 2% of the total matched no instance" }
# the net's own pins become wires, and the feed points become its only pin
set net [$block findNet $::env(NET)]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
set m9 [$tech findLayer M9]
foreach point $::src($::env(NET)) {
  lassign $point layer x y
  set x0 [expr {round(($x - 1.0) * 1000)}]
  set y0 [expr {round(($y - 1.0) * 1000)}]
  odb::dbBox_create $pin $m9 $x0 $y0 [expr {$x0 + 2000}] [expr {$y0 + 2000}]
}
$pin setPlacementStatus FIRM
analyze_power_grid -net $::env(NET) -voltage_file $::env(OUT).voltage.csv -enable_em -em_outfile $::env(OUT).current.csv
