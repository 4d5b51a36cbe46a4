# Ingress ports along the north edge, 0 to 3 from west to east, and all else on the south edge
# around the spine, with clk on the spine axis.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {double([[[ord::get_db_block] getDieArea] xMax]) / $dbu}]
set bank_width [expr {double([[[ord::get_db] findMaster eca_bank] getWidth]) / $dbu}]

set pin_pitch 0.048
set clock_x [expr {0.012 + round(($die_width / 2 - 0.012) / $pin_pitch) * $pin_pitch}]
place_pin -pin_name clk -layer M5 -location "$clock_x 0" -force_to_die_boundary

set quarter [expr {$die_width / 4}]
for {set port 0} {$port < 4} {incr port} {
  set names [lmap p [get_ports rx${port}_*] {get_full_name $p}]
  set x1 [expr {$port * $quarter + 2}]
  set x2 [expr {($port + 1) * $quarter - 2}]
  set_io_pin_constraint -pin_names $names -region "top:$x1-$x2"
}

set south [lmap p [get_ports {dma_* apb_* scan_* rst_n pclk presetn}] {get_full_name $p}]
set x1 [expr {$bank_width - 50}]
set x2 [expr {$die_width - $bank_width + 50}]
set_io_pin_constraint -pin_names $south -region "bottom:$x1-$x2"
