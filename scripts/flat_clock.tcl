source [file dirname [info script]]/flat_load.tcl

proc spread {times} {
  expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}

proc mean {times} {
  expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

proc line {label times} {
  puts [format "%-12s %6d pins, %6.1f to %6.1f ps, mean %6.1f ps, spread %5.1f ps" $label [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times] [spread $times]]
}

proc budget {label value limit} {
  puts [format "%-44s %5.1f ps, budget %4.1f ps, %s" $label $value $limit \
    [expr {$value <= $limit ? "within" : "over"}]]
}

# arrival of the rising clock edge, midway between early and late
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    error "flat: no clock arrives at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc flat_clock {} {
  set insertion_limit [setting FLAT_INSERTION_LIMIT 595]
  set skew_limit [setting FLAT_SKEW_LIMIT 100]
  set ::env(SIGNOFF_MODE) func

  set corner [setting FLAT_CORNER SS]
  set banks [load_flat $corner]
  set ::clock_tree_built 1
  read_sdc [readable constraints/eca.sdc]
  set_propagated_clock [all_clocks]

  # sinks of clk: flops and ram clock pins of both levels, clock gates left out
  set sinks {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
    dict set sinks [get_full_name $cell]/clk [get_pins [get_full_name $cell]/clk]
  }
  set groups [dict create top {} top_rams {}]
  foreach bank $banks {
    dict set groups $bank {}
  }
  dict for {name pin} $sinks {
    set time [arrival $pin]
    if {[regexp {^(u_bank\d)/} $name -> bank]} {
      dict lappend groups $bank $time
    } elseif {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict lappend groups top_rams $time
    } else {
      dict lappend groups top $time
    }
  }

  puts "flat clock arrival of clk at $corner"
  set all {}
  set bank_times {}
  set bank_means {}
  dict for {group times} $groups {
    if {![llength $times]} {
      error "flat: no clock sinks in $group"
    }
    line $group $times
    lappend all {*}$times
    if {[string match u_bank* $group]} {
      lappend bank_times {*}$times
      lappend bank_means [mean $times]
    }
  }
  line all $all

  foreach bank $banks {
    budget "spread inside $bank" [spread [dict get $groups $bank]] 50
  }
  budget "spread between the bank means" [spread $bank_means] 40
  budget "bank mean against the top's own flops" [expr {abs([mean $bank_times] - [mean [dict get $groups top]])}] 40

  set insertion [tcl::mathfunc::max {*}$all]
  set skew [spread $all]
  set failed 0
  foreach {label value limit} [list insertion $insertion $insertion_limit skew $skew $skew_limit] {
    set verdict pass
    if {$value > $limit} {
      set verdict FAIL
      set failed 1
    }
    puts [format "flat clock %s: %.1f ps, limit %.1f ps, %s" $label $value $limit $verdict]
  }
  return $failed
}

if {[catch {flat_clock} failed]} {
  puts "flat clock: $failed"
  exit 1
}
exit $failed
