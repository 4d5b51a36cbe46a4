source flow/top/setup.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
read_db $build/2_scan.odb
read_sdc constraints/eca.sdc
wire_values
set_routing_layers -signal M2-M7 -clock M4-M7

# global placement, pins placed again by the cells
global_placement -skip_io -density 0.6
source flow/top/pins.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -timing_driven -routability_driven -density 0.6
write_db $build/3_1_global.odb

# scan chains
source flow/top/scan_stitch.tcl
global_connect
global_placement -timing_driven -density 0.6 -incremental
write_db $build/3_2_stitched.odb

# repair
estimate_parasitics -placement
buffer_ports

# Setup repair removed the buffer behind dma_ready, and every input port must keep one, so the
# port nets stay as buffer_ports left them
set_dont_touch [get_nets -of_objects [all_inputs -no_clocks]]
repair_design
repair_timing -setup -setup_margin 0
write_db $build/3_3_repaired.odb

# detailed placement
detailed_placement
optimize_mirroring

# spare cells
insert_spares 25 clk
check_placement -verbose
global_connect

# placed timing, slow corner
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build/3_place.timing.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $build/3_place.timing.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/3_place.electrical.rpt
report_cell_usage > $build/3_place.cells.rpt

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
