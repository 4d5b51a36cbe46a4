source [file dirname [info script]]/flat_load.tcl

# bank pin groups from the shared budget file, those of one mode
set mode [setting BUDGET_MODE func]
set margin_limit [setting BUDGET_MARGIN 20]
set budgets {}
proc bank_budget {group kind group_mode budget patterns reason} {
  if {$group_mode eq $::mode} {
    lappend ::budgets $group $kind $patterns $budget $reason
  }
}
source [readable constraints/bank_budgets.tcl]
if {![llength $budgets]} {
  error "no budget of mode $mode in constraints/bank_budgets.tcl"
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
  set unclocked 0
  foreach pin $sinks {
    if {[string first $bank/ [get_full_name $pin]] != 0} continue
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $ref] || [string match fakeram* $ref]} continue
    # in shift mode a clock gate's held enable passes no edge in this timer, so its flops are
    # counted apart and left out of the mean
    set time [clock_arrival $pin]
    if {$time eq ""} {
      incr unclocked
      continue
    }
    lappend times $time
  }
  if {![llength $times]} {
    error "no clock arrives at a flop of $bank"
  }
  list [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}] [llength $times] $unclocked
}

proc path_end {pin side} {
  set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    return "no path"
  }
  get_full_name [get_property [lindex $paths 0] $side]
}

# latest arrival and earliest required time over the inner pins of a group, each with its pin
proc group_times {pins wanted} {
  set arrival ""
  set arrival_pin ""
  set required ""
  set required_pin ""
  set timed 0
  foreach pin $pins {
    set direction [get_property $pin direction]
    if {$direction ne $wanted} {
      error "[get_full_name $pin] is an $direction, not an $wanted"
    }
    set seen 0
    foreach inner [inner_pins $pin $wanted] {
      set value [latest_arrival $inner]
      if {$value ne "" && ($arrival eq "" || $value > $arrival)} {
        set arrival $value
        set arrival_pin $inner
      }
      set value [earliest_required $inner]
      if {$value ne ""} {
        set seen 1
        if {$required eq "" || $value < $required} {
          set required $value
          set required_pin $inner
        }
      }
    }
    incr timed $seen
  }
  list $arrival $arrival_pin $required $required_pin $timed
}

proc port_budget {} {
  global budgets mode margin_limit
  set ::env(SIGNOFF_MODE) $mode
  set banks [load_flat SS]

  # the bank's partial-sum rams have a typical view only, as in the bank's own constraints
  set ::clock_tree_built 1
  read_sdc [readable constraints/eca.sdc]

  # The timer passes no clock edge through a clock gate whose test enable is held at 1, and
  # every chain of a bank starts behind one, so in shift mode scan_en is left free, as in the
  # flows, and the scan pins' shift paths are timed with the rest
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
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
  puts [format "port budgets of the bank copies at SS in %s mode, clk period %.1f ps, least margin %.1f ps" \
    $mode $period $margin_limit]
  puts "time zero of a copy is the mean rising clk arrival at its own flops, midway between early and late,"
  puts "clock gates and rams left out"
  puts "input: the top's time is the latest arrival at the copy's input buffers after the launching edge,"
  puts "the bank's the earliest required time there; top margin = share - top, bank margin = bank - share"
  puts [format "output: the bank's time is the latest arrival at the copy's output buffers, the top's the period less %.1f ps" $uncertainty]
  puts "setup uncertainty less the earliest required time there; top margin = share - top,"
  puts "bank margin = period - uncertainty - share - bank"
  puts "clk: arrival at the copy's clock root buffer from the clk port, midway between early and late"
  puts "the wire inside a copy from its pin to its buffer counts against the top"
  foreach bank $banks {
    lassign [mean_arrival $bank $sinks] mean count unclocked
    dict set means $bank $mean
    puts [format "%s mean clk arrival %.1f ps over %d flops, %d flops without a clock edge" $bank $mean $count $unclocked]
  }
  puts ""
  puts [format "%-10s %-5s %-8s %-6s %7s %7s %7s %7s %7s %-7s %s" group mode copy budget share top bank \
    "top mg" "bank mg" verdict "pins, worst pins and paths"]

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

      # scan_en is tied by case analysis in both modes, so no edge is ever timed on it
      if {$kind eq "static"} {
        set held {}
        foreach pin $pins {
          foreach inner [inner_pins $pin input] {
            lappend held [sta::pin_sim_logic_value $inner]
          }
        }
        set held [lsort -unique $held]
        if {[llength $held] != 1 || $held ni {0 1}} {
          puts "port budget: $group of $bank is not held constant ($held)"
          set failed 1
          continue
        }
        puts [format "%-10s %-5s %-8s %-6s %7.1f %7s %7s %7s %7s %-7s %d/%d held at %s by case analysis, not timed" \
          $group $mode $bank $budget $limit - - - - static [llength $pins] [llength $pins] $held]
        continue
      }

      if {$kind eq "clock"} {
        set worst ""
        foreach pin $pins {
          foreach inner [inner_pins $pin input] {
            set value [clock_arrival $inner]
            if {$value ne "" && ($worst eq "" || $value > $worst)} {
              set worst $value
              set worst_pin $inner
            }
          }
        }
        if {$worst eq ""} {
          puts "port budget: no clock arrives at $group of $bank"
          set failed 1
          continue
        }
        set top_margin [expr {$limit - $worst}]
        set verdict [expr {$top_margin < $margin_limit ? "FAIL" : "pass"}]
        if {$verdict eq "FAIL"} {
          set failed 1
        }
        puts [format "%-10s %-5s %-8s %-6s %7.1f %7.1f %7s %7.1f %7s %-7s insertion at %s from the clk port" \
          $group $mode $bank $budget $limit $worst - $top_margin - $verdict [get_full_name $worst_pin]]
        continue
      }

      lassign [group_times $pins $kind] arrival arrival_pin required required_pin timed
      if {$arrival eq "" || $required eq ""} {
        puts "port budget: $group of $bank is not timed on both sides in $mode mode"
        set failed 1
        continue
      }
      set arrival [expr {$arrival - $mean}]
      set required [expr {$required - $mean}]
      if {$kind eq "input"} {
        set top $arrival
        set own $required
        set top_margin [expr {$limit - $top}]
        set bank_margin [expr {$own - $limit}]
        set path "top from [path_end $arrival_pin startpoint], bank to [path_end $required_pin endpoint]"
      } else {
        set top [expr {$period - $uncertainty - $required}]
        set own $arrival
        set top_margin [expr {$limit - $top}]
        set bank_margin [expr {$period - $uncertainty - $limit - $own}]
        set path "bank from [path_end $arrival_pin startpoint], top to [path_end $required_pin endpoint]"
      }
      set verdict pass
      if {$top_margin < $margin_limit || $bank_margin < $margin_limit} {
        set verdict FAIL
        set failed 1
      }
      puts [format "%-10s %-5s %-8s %-6s %7.1f %7.1f %7.1f %7.1f %7.1f %-7s %d/%d, %s" $group $mode $bank $budget \
        $limit $top $own $top_margin $bank_margin $verdict $timed [llength $pins] $path]
    }
  }

  puts ""
  foreach {group kind patterns budget reason} $table {
    puts [format "%-10s %-5s %-6s %s" $group $mode $budget $reason]
  }
  puts "port budget: $mode [expr {$failed ? {FAIL} : {pass}}]"
  return $failed
}

if {[catch {port_budget} failed]} {
  puts "port budget: $failed"
  exit 1
}
exit $failed
