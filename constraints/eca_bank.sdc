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

# port budgets
# Each pin group's share comes from the budget file, which the top's flow reads too. A mode
# without an entry of its own takes the func share of its own period.
set shares {}
proc bank_budget {group kind group_mode share pins reason} {
  global shares mode
  if {$kind ni {input output static} || ($group_mode ne $mode && $group_mode ne "func")} return
  if {$group_mode eq "func" && [dict exists $shares $group] && [lindex [dict get $shares $group] 0] eq $mode} return
  dict set shares $group [list $group_mode $kind [string trimright $share %] $pins]
}
# a copy of this file elsewhere (views, hand-off) reads the budgets from the project's root
set budget_file [file join [file dirname [info script]] bank_budgets.tcl]
if {![file exists $budget_file]} {
  set budget_file constraints/bank_budgets.tcl
}
source $budget_file

dict for {group entry} $shares {
  lassign $entry group_mode kind percent pins
  set ports [get_ports $pins]
  if {$kind ne "output"} {
    set_input_delay {*}$outside -max [expr {$percent / 100.0 * $period}] $ports
    set_input_delay {*}$outside -min 50 $ports
  } else {
    set_output_delay {*}$outside -max [expr {$percent / 100.0 * $period}] $ports
    set_output_delay {*}$outside -min 0 $ports
  }
}

