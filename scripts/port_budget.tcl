source [file dirname [info script]]/flat_load.tcl

# bank pin groups: kind, pins, budget (a share of the clk period, or ps), reason
set budgets {
  in_data    input  {in_valid in_kind* in_stripe* in_word* in_data* in_coef* in_drain*} 60%
    "top lookup register, grant, select and spine wire"
  in_hold    output {in_hold in_wait_full} 75%
    "crossbar grant logic in the same cycle"
  out_drain  output {out_valid out_data* out_row* out_word_last} 70%
    "drain stream to the egress"
  out_report output {out_written* out_done*} 70%
    "reports to the stripe table"
  out_ready  input  {out_ready} 50%
    "egress register down the spine"
  rst_n      input  {rst_n} 50%
    "registered on both sides"
  scan_in    input  {scan_in*} 50%
    "registered on both sides"
  scan_out   output {scan_out*} 50%
    "registered on both sides"
  scan_en    static {scan_en} 50%
    "held by case analysis in each mode"
  clk        clock  {clk} 395ps
    "595 ps insertion less the bank tree's 200 ps"
}

proc finite {value} {
  expr {$value ne "" && ![string match -nocase *inf* $value]}
}

proc budget_ps {budget period} {
  if {[regexp {^([0-9.]+)%$} $budget -> percent]} {
    return [expr {$percent / 100.0 * $period}]
  }
  if {[regexp {^([0-9.]+)ps$} $budget -> ps]} {
    return $ps
  }
  error "can't read budget $budget"
}

# replacement budgets, one group a line: group budget reason
proc read_overrides {path} {
  set overrides {}
  set file [open [readable $path]]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    if {![regexp {^(\S+)\s+(\S+)\s+(.+)$} $line -> group budget reason]} {
      error "can't read '$line' in $path"
    }
    dict set overrides $group [list $budget $reason]
  }
  close $file
  return $overrides
}

# leaf pins on the bank's side of one of its ports
proc inner_pins {pin direction} {
  set net [get_nets -quiet [get_full_name $pin]]
  if {![llength $net]} {
    error "no net inside for [get_full_name $pin]"
  }
  set found {}
  foreach inner [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
    if {![get_property $inner is_hierarchical]} {
      lappend found $inner
    }
  }
  return $found
}

proc latest_arrival {pin} {
  set times {}
  foreach edge {rise fall} {
    set time [get_property $pin arrival_max_$edge]
    if {[finite $time]} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  tcl::mathfunc::max {*}$times
}

# required time is arrival plus slack of the same transition
proc earliest_required {pin} {
  set times {}
  foreach edge {rise fall} {
    set time [get_property $pin arrival_max_$edge]
    set slack [get_property $pin slack_max_$edge]
    if {[finite $time] && [finite $slack]} {
      lappend times [expr {$time + $slack}]
    }
  }
  if {![llength $times]} {
    return ""
  }
  tcl::mathfunc::min {*}$times
}

proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![finite $early] || ![finite $late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# mean of the clk arrivals at the flops of one copy, midway between early and late
proc mean_arrival {bank sinks} {
  set times {}
  foreach pin $sinks {
    if {[string first $bank/ [get_full_name $pin]] != 0} continue
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $ref] || [string match fakeram* $ref]} continue
    set time [clock_arrival $pin]
    if {$time eq ""} {
      error "no clock arrives at [get_full_name $pin]"
    }
    lappend times $time
  }
  if {![llength $times]} {
    error "no flops in $bank"
  }
  list [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}] [llength $times]
}

proc path_end {pin side} {
  set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    return "no path"
  }
  get_full_name [get_property [lindex $paths 0] $side]
}

proc port_budget {} {
  global budgets
  set ::env(SIGNOFF_MODE) func
  set banks [load_flat SS]

  # the bank's partial-sum rams have a typical view only, as in the bank's own constraints
  set ::clock_tree_built 1
  read_sdc [readable constraints/eca.sdc]
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
  set_propagated_clock [all_clocks]
  set period [get_property [get_clocks clk] period]

  # the bank's output delays leave its own setup uncertainty out of the top's share
  set file [open [readable constraints/eca_bank.sdc]]
  set text [read $file]
  close $file
  if {![regexp {set_clock_uncertainty -setup ([0-9.]+)} $text -> uncertainty]} {
    error "no setup uncertainty in constraints/eca_bank.sdc"
  }

  set overrides {}
  if {[info exists ::env(PORT_BUDGET_OVERRIDES)] && $::env(PORT_BUDGET_OVERRIDES) ne ""} {
    set overrides [read_overrides $::env(PORT_BUDGET_OVERRIDES)]
  }
  set table {}
  foreach {group kind patterns budget reason} $budgets {
    if {[dict exists $overrides $group]} {
      lassign [dict get $overrides $group] budget reason
      dict unset overrides $group
      puts "port budget: $group budget replaced by $budget ($reason)"
    }
    lappend table $group $kind $patterns $budget $reason
  }
  if {[dict size $overrides]} {
    error "no group [join [dict keys $overrides] {, }] to replace"
  }

  set sinks [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins]
  set means {}
  puts [format "port budgets of the bank copies at SS in func mode, clk period %.1f ps" $period]
  puts "time zero of a copy is the mean rising clk arrival at its own flops, midway between early and late,"
  puts "clock gates and rams left out"
  puts "input: latest arrival at the copy's input buffers after the launching edge, all of it the top's time"
  puts "output: earliest required time at the copy's output buffers after the launching edge, and the top's"
  puts [format "time is the period less %.1f ps setup uncertainty less that required time" $uncertainty]
  puts "clk: arrival at the copy's clock root buffer from the clk port, midway between early and late"
  puts "the wire inside a copy from its pin to its buffer counts against the top"
  foreach bank $banks {
    lassign [mean_arrival $bank $sinks] mean count
    dict set means $bank $mean
    puts [format "%s mean clk arrival %.1f ps over %d flops" $bank $mean $count]
  }
  puts ""
  puts [format "%-10s %-8s %-6s %7s %-9s %7s %7s %7s %-7s %s" group copy budget ps measured value top \
    margin verdict "pins, worst pin and path"]

  set failed 0
  foreach {group kind patterns budget reason} $table {
    set limit [budget_ps $budget $period]
    foreach bank $banks {
      set mean [dict get $means $bank]
      set pins {}
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $bank/$pattern]
      }
      if {![llength $pins]} {
        error "$group matches no pin of $bank"
      }

      set timed 0
      set worst ""
      set worst_pin ""
      set held {}
      set wanted [expr {$kind eq "output" ? "output" : "input"}]
      foreach pin $pins {
        set direction [get_property $pin direction]
        if {$direction ne $wanted} {
          error "[get_full_name $pin] is an $direction, not an $wanted of $group"
        }
        set seen 0
        foreach inner [inner_pins $pin $wanted] {
          switch $kind {
            input {
              set value [latest_arrival $inner]
              if {$value ne ""} {
                set value [expr {$value - $mean}]
              }
            }
            output {
              set value [earliest_required $inner]
              if {$value ne ""} {
                set value [expr {$value - $mean}]
              }
            }
            clock {
              set value [clock_arrival $inner]
            }
            static {
              lappend held [sta::pin_sim_logic_value $inner]
              continue
            }
          }
          if {$value eq ""} continue
          set seen 1
          if {$worst eq "" || ($kind eq "output" ? $value < $worst : $value > $worst)} {
            set worst $value
            set worst_pin $inner
          }
        }
        incr timed $seen
      }

      # scan_en is tied by case analysis in both modes, so no edge is ever timed on it
      if {$kind eq "static"} {
        set held [lsort -unique $held]
        if {[llength $held] != 1 || $held ni {0 1}} {
          puts "port budget: $group of $bank is not held constant ($held)"
          set failed 1
          continue
        }
        puts [format "%-10s %-8s %-6s %7.1f %-9s %7s %7s %7s %-7s %d/%d held at %s by case analysis, not timed" \
          $group $bank $budget $limit constant $held - - static [llength $pins] [llength $pins] $held]
        continue
      }

      if {$worst eq ""} {
        puts "port budget: no pin of $group in $bank is timed"
        set failed 1
        continue
      }
      switch $kind {
        input {
          set measured arrival
          set top $worst
          set path "from [path_end $worst_pin startpoint]"
        }
        output {
          set measured required
          set top [expr {$period - $uncertainty - $worst}]
          set path "to [path_end $worst_pin endpoint]"
        }
        clock {
          set measured insertion
          set top $worst
          set path "from the clk port"
        }
      }
      set margin [expr {$limit - $top}]
      set verdict pass
      if {$margin < 0} {
        set verdict FAIL
        set failed 1
      }
      puts [format "%-10s %-8s %-6s %7.1f %-9s %7.1f %7.1f %7.1f %-7s %d/%d, %s %s" $group $bank $budget $limit \
        $measured $worst $top $margin $verdict $timed [llength $pins] [get_full_name $worst_pin] $path]
    }
  }

  puts ""
  foreach {group kind patterns budget reason} $table {
    puts [format "%-10s %-6s %s" $group $budget $reason]
  }
  puts "port budget: [expr {$failed ? {FAIL} : {pass}}]"
  return $failed
}

if {[catch {port_budget} failed]} {
  puts "port budget: $failed"
  exit 1
}
exit $failed
