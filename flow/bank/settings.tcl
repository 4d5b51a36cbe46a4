# outline and rows
set die_width 141.048
set die_height 212.22
set core_margin 0.54
set site asap7sc7p5t
set target_utilization 0.52

# macro stack
set ram_master fakeram_256x128
set ram_pattern {*u_*}
set ram_halo 2.16
set ram_spine_gap 1.08
set ram_back_gap 1.296
# ram clocks lead their write-data registers at SS, within the bank's 40 ps spread budget
set ram_clock_lead 15

# pins
set pin_side left
set pin_layers {M4 M6}
set pin_band 48.0

# grid and routing
set signal_layers M2-M6
set clock_layers M4-M6
set supply_pin_layer M6
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_limit 30

# scan
set scan_master SDFHx1_ASAP7_75t_R
set scan_family {SDFH*}
set scan_flops {DFFHQN*}
set scan_chains 8
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set sync_ports {rst_n}

# placement
set place_density 0.62
set setup_margin_ps 0
