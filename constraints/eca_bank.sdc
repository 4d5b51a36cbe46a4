# mode: func or shift, as the sign-off session names it
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [expr {$mode eq "shift" ? 10000.0 : 1000.0}]

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the partial-sum ram has a typical view only, so it gets 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# scan enable
# scan_en is held in each mode: capture paths only in func, shift paths only in shift
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set inputs [get_ports -filter "direction == input"]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# crossbar transfers
set in_ports [get_ports {in_valid in_kind* in_stripe* in_word* in_data* in_coef* in_drain*}]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $in_ports
set_input_delay {*}$outside -min 50 $in_ports
set_output_delay {*}$outside -max [expr {0.75 * $period}] [get_ports {in_hold in_wait_full}]
set_output_delay {*}$outside -min 0 [get_ports {in_hold in_wait_full}]

# drain stream to the egress
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports out_ready]
set_input_delay {*}$outside -min 50 [get_ports out_ready]
set out_ports [get_ports {out_valid out_data* out_row* out_word_last}]
set_output_delay {*}$outside -max [expr {0.70 * $period}] $out_ports
set_output_delay {*}$outside -min 0 $out_ports

# reports to the stripe table
set report_ports [get_ports {out_written* out_done*}]
set_output_delay {*}$outside -max [expr {0.70 * $period}] $report_ports
set_output_delay {*}$outside -min 0 $report_ports

# reset and scan
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 50 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
