# mode: func or shift, as the sign-off session names it
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [expr {$mode eq "shift" ? 10000.0 : 1000.0}]
set apb_period 10000.0

# clocks
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the coefficient ram has a typical view only, so it gets 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# the banks hold partial-sum rams with a typical view only, so their views get 10% too
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */eca_bank]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */eca_bank]

# scan enable
# scan_en is held in each mode: capture paths only in func, shift paths only in shift
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

# ingress
set rx_inputs [get_ports {rx*_valid rx*_data* rx*_stripe* rx*_frag* rx*_offset*}]
set_input_delay {*}$core_side -max 450 $rx_inputs
set_input_delay {*}$core_side -min 0 $rx_inputs
set_output_delay {*}$core_side -max 450 [get_ports rx*_ready]
set_output_delay {*}$core_side -min 0 [get_ports rx*_ready]

# egress
set_input_delay {*}$core_side -max 500 [get_ports dma_ready]
set_input_delay {*}$core_side -min 0 [get_ports dma_ready]
set dma_outputs [get_ports {dma_valid dma_data* dma_stripe* dma_row* dma_offset* dma_last}]
set_output_delay {*}$core_side -max 500 $dma_outputs
set_output_delay {*}$core_side -min 0 $dma_outputs

# apb
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_input_delay {*}$apb_side -max 4000 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$apb_side -max 4000 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# scan chains
# Scan ports get a fifth of the period in both modes, because the banks' views time their scan
# pins in func mode too.
set scan_delay [expr {0.2 * $period}]
set apb_scan_delay [expr {0.2 * $apb_period}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 41} {incr chain} {
  if {$chain != 8} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
  }
}
set_input_delay {*}$core_side -max $scan_delay $core_scan_in
set_input_delay {*}$core_side -min 0 $core_scan_in
set_output_delay {*}$core_side -max $scan_delay $core_scan_out
set_output_delay {*}$core_side -min 0 $core_scan_out
set_input_delay {*}$apb_side -max $apb_scan_delay [get_ports {scan_in[8]}]
set_input_delay {*}$apb_side -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_side -max $apb_scan_delay [get_ports {scan_out[8]}]
set_output_delay {*}$apb_side -min 0 [get_ports {scan_out[8]}]

# asynchronous resets
# rst_n and presetn may be asserted at any time. Each feeds two-flop synchronizers, and rst_n
# also forces rxN_ready and dma_valid low without a clock. A bound of one clk period, the shorter
# clock, keeps each wire within the cycle that the minimum reset length counts on.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
# rst_n also crosses the die from the south edge to the gates of rxN_ready on the north edge.
# That path gets 1.5 periods, less the port's output delay, because a beat taken meanwhile is
# cleared by the synchronized reset that follows.
set_max_delay -ignore_clock_latency [expr {1.5 * $period}] -from [get_ports rst_n] -to [get_ports rx*_ready]
set_max_delay -ignore_clock_latency $period -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
# Every crossing is a two-flop synchronizer or a payload held stable for the whole toggle handshake
# (request, acknowledge, read data, error and the pclk registers read by the core). A bound of one
# clk period keeps each payload settled before the synchronized toggle lets the far side sample it.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
