# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2, straps on M5 to M7, and a mesh on M8 and M9 that the bumps feed, each
# rail's bumps 50 um apart. M8 and M9 carry no signals, so their straps stand at the layers'
# widest 2 um every 6.25 um, which took the spine's static drop from 1.8% to about 1%.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# vias between M6 and M7, and between M8 and M9, are spaced wider than pdngen's arrays, which
# break the kit's cut spacing there
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.5 0.5}

# banks
# A bank's supply pins are M6 straps across its width, joined from M7 straps above it. The
# drop solver feeds a block's current into each of its pin shapes at the shape's centre, so each
# bank gets its own M7 straps at the core's pitch, placed with a VDD strap over the bank's centre
# line and a VSS strap on each side of it, 1.088 um away: with the core's straps, the nearest
# VSS strap lay 3.7 um from the centre of the western banks, and a solve of the grid
# (scripts/grid_drop.tcl) read 1.42% on VSS there, against 0.73% with these straps. Over a bank,
# these straps replace the core's.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells {eca_bank} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 4.636
add_pdn_stripe -grid bank -layer M7 -width 0.544 -nets {VSS} -number_of_straps 1 -pitch 10.8 -offset 71.612
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid bank -layers {M7 M8}

# coefficient rams
define_pdn_grid -name ram -voltage_domains CORE -macro -cells {fakeram7_256x32} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid ram -layers {M4 M5}

pdngen
