# clock arrival at every flop and ram clock pin, midway between early and late, at one corner
proc clock_arrivals {{scene ""}} {
  set options {}
  if {$scene ne ""} {
    set options [list -scene $scene]
  }
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
    with_output_to_variable text {report_arrival {*}$options $pin}
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $arrivals
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# insertion counts from the clock pin of the bank
proc report_clock_spread {label {scene ""}} {
  set options {}
  if {$scene ne ""} {
    set options [list -scene $scene]
  }
  with_output_to_variable text {report_arrival {*}$options [get_ports clk]}
  regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  set source [expr {($early + $late) / 2.0}]
  set flops {}
  set rams {}
  dict for {pin time} [clock_arrivals $scene] {
    set time [expr {$time - $source}]
    if {[get_property [get_property [get_pins $pin] instance] ref_name] eq $::ram_master} {
      lappend rams $time
    } else {
      lappend flops $time
    }
  }
  set all [lsort -real [concat $flops $rams]]
  puts [format "%s: %d flops, mean %.1f ps, %.1f to %.1f ps" $label [llength $flops] \
    [mean_of $flops] [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops]]
  if {[llength $rams]} {
    puts [format "%s: %d rams, %.1f to %.1f ps" $label [llength $rams] \
      [tcl::mathfunc::min {*}$rams] [tcl::mathfunc::max {*}$rams]]
  }
  puts [format "%s: insertion %.1f ps, spread %.1f ps over %d pins" $label \
    [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}] [llength $all]]
}
