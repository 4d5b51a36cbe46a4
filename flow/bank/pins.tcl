source [file dirname [info script]]/load.tcl
open_stage 2_macros

# every pin on the spine edge, beside the middle band
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {[[$block getDieArea] yMax] / 2.0 / $dbu}]
set low [expr {$middle - $pin_band / 2}]
set high [expr {$middle + $pin_band / 2}]
set_io_pin_constraint -direction input -region $pin_side:$low-$high
set_io_pin_constraint -direction output -region $pin_side:$low-$high

# clock in the middle of the edge, shaped as the other M4 pins and wholly inside the die
place_pin -pin_name clk -layer [lindex $pin_layers 0] \
  -location [list 0.042 [expr {floor($middle / 0.048) * 0.048 + 0.012}]] -pin_size {0.084 0.024}

place_pins -hor_layers $pin_layers -ver_layers M5 -min_distance 1 -min_distance_in_tracks

save_stage 3_pins
