# hold paths at one corner sorted by what they end on, with the count under a margin and the worst
# path of each class

proc is_block {cell} {
  [[ord::get_db] findMaster [get_property $cell ref_name]] isBlock
}

proc hold_class {start end} {
  set start_pin [get_pins -quiet $start]
  set end_pin [get_pins -quiet $end]
  if {$end_pin eq ""} {
    return output
  }
  set end_cell [get_property $end_pin instance]
  set end_port [get_property $end_pin lib_pin_name]
  if {[is_block $end_cell]} {
    if {[get_property $end_cell ref_name] eq "eca_bank"} {
      return [expr {[string match scan_in* $end_port] ? "bank scan" : "bank input"}]
    }
    return ram
  }
  if {$end_port eq "SI"} {
    return shift
  }
  if {$end_port eq "SE"} {
    return enable
  }
  if {$start_pin eq ""} {
    return input
  }
  if {[is_block [get_property $start_pin instance]]} {
    return macro
  }
  return register
}

proc report_hold_classes {label scene margin} {
  set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $margin]
  set count {}
  set failing {}
  set worst {}
  set histogram {}
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    set class [hold_class $start $finish]
    dict incr histogram "$class [expr {int(floor($slack / 5.0)) * 5}]"
    dict incr count $class
    if {$slack < 0} {
      dict incr failing $class
    }
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack $start $finish]
    }
  }
  if {![dict size $count]} {
    puts "hold $label $scene: no endpoint under $margin ps"
    return
  }
  foreach class [lsort [dict keys $count]] {
    lassign [dict get $worst $class] slack start finish
    set below 0
    if {[dict exists $failing $class]} {
      set below [dict get $failing $class]
    }
    puts [format "hold %s %s %-10s %6d under %s ps, %6d under 0, worst %7.1f ps (%s to %s)" \
      $label $scene $class [dict get $count $class] $margin $below $slack $start $finish]
  }
  foreach key [lsort -dictionary [dict keys $histogram]] {
    puts "slack $label $scene $key [dict get $histogram $key]"
  }
  foreach class [lsort [dict keys $count]] {
    lassign [dict get $worst $class] slack start finish
    puts "worst $class path, $label $scene"
    set from [expr {[get_pins -quiet $start] eq "" ? [get_ports $start] : [get_pins $start]}]
    set to [expr {[get_pins -quiet $finish] eq "" ? [get_ports $finish] : [get_pins $finish]}]
    report_checks -path_delay min -scenes $scene -from $from -to $to -format full_clock_expanded -digits 1
  }
}
