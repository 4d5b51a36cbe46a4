source flow/top/setup.tcl
read_abstracts

read_verilog $build/synth.v
link_design eca
read_sdc constraints/eca.sdc
wire_values

# outline
# Two banks stand on each side of the spine, the north pair above the south pair with a plain
# channel between them, and a strip for port logic runs along the north and the south edge.
set site_width 0.054
set row_height 0.27
set spine 60.0
set channel 2.16
set strip 20.25
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bank_master [[ord::get_db] findMaster eca_bank]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}
proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

set die_width [snap_up [expr {2 * $bank_width + $spine}] $site_width]
set die_height [snap_up [expr {2 * $strip + 2 * $bank_height + $channel}] $row_height]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts "outline: die $die_width x $die_height um, bank $bank_width x $bank_height um"

# banks
# Bank b holds the offsets with offset[1:0] = b. Banks 0 and 2 stand west of the spine, mirrored,
# so that the pins on every bank's west edge face the spine.
set spine_west [snap_up $bank_width $site_width]
set spine_east [snap [expr {$die_width - $bank_width}] $site_width]
# Bank pins lie on the bank's own M4 and M6 tracks, so a bank stands on a multiple of both
# pitches (0.192 um) to bring them onto the top's tracks, or the router finds no access to them.
set pin_grid 0.192
set south_y [snap_up $strip $pin_grid]
set north_y [snap_up [expr {$south_y + $bank_height + $channel}] $pin_grid]
foreach inst [instances_of eca_bank] {
  if {![regexp {u_bank(\d)} [$inst getName] -> bank]} {
    error "bank instance [$inst getName] has no index"
  }
  set x [expr {$bank % 2 ? $spine_east : 0.0}]
  set y [expr {$bank < 2 ? $north_y : $south_y}]
  set orient [expr {$bank % 2 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orient -exact
}

# coefficient rams
# Two columns near the north end of the spine, pins facing the middle, each 6 um off the bank
# edge so that the banks' M4 pins behind them keep room to climb.
set ram_master [[ord::get_db] findMaster fakeram7_256x32]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set ram_gap 6.0
set ram_top [expr {$die_height - $strip - 2.16}]
set rams [instances_of fakeram7_256x32]
if {[llength $rams] != 4} {
  error "expected 4 coefficient rams, found [llength $rams]"
}
foreach inst $rams {
  regexp {(\d)} [$inst getName] -> port
  set west [expr {$port < 2}]
  set x [expr {$west ? $spine_west + $ram_gap : $spine_east - $ram_gap - $ram_width}]
  set x [snap $x $site_width]
  set y [snap [expr {$ram_top - ($port % 2 + 1) * $ram_height - ($port % 2) * 2.16}] 0.048]
  place_macro -macro_name [$inst getName] -location "$x $y" -orientation [expr {$west ? "MY" : "R0"}] -exact
}

# rows and taps
# Row pieces under 14 um, as in the gaps beside the rams, are dropped, since they get no taps.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 14

# grid
source flow/top/pdn.tcl

# pins
source flow/top/pins.tcl
place_pins -hor_layers M4 -ver_layers M5

write_db $build/1_floorplan.odb
report_design_area
