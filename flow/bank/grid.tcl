source [file dirname [info script]]/load.tcl
open_stage 3_pins

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps, the M6 straps are the supply pins; M5 at half the M6 pitch, so that
# each rail segment has a via stack every 2.7 um (the clock buffers drew 3.9 mV through one)
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ram supply pins run on M4 across the macro, the M5 straps take them
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $ram_master \
  -halo [lrepeat 4 $ram_halo]
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

save_stage 4_grid
