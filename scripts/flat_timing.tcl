source [file dirname [info script]]/flat_load.tcl

# worst slack of the paths of one kind, over every group, optionally to some cells
proc worst_slack {delay {cells {}}} {
  set options [list -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $cells]} {
    lappend options -to $cells
  }
  set worst ""
  foreach path [find_timing_paths {*}$options] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc flat_timing {} {
  set mode [setting FLAT_MODE]
  set corner [setting FLAT_CORNER]
  set limit [setting FLAT_SLACK_LIMIT 0]
  set ::env(SIGNOFF_MODE) $mode

  set banks [load_flat $corner]

  # the bank's partial-sum rams have a typical view only, so they get 10% each way, as in the
  # bank's own constraints
  set ::clock_tree_built 1
  read_sdc [readable constraints/eca.sdc]
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

  puts "flat timing $mode $corner"
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1

  # each bank copy, paths that end inside it
  foreach bank $banks {
    set cells [get_cells $bank/*]
    puts "worst paths into $bank"
    report_checks -path_delay max -to $cells -format full_clock_expanded -digits 1
    report_checks -path_delay min -to $cells -format full_clock_expanded -digits 1
    foreach delay {max min} {
      set slack [worst_slack $delay $cells]
      dict set summary $bank $delay $slack
    }
  }

  set failed 0
  foreach {delay label} {max setup min hold} {
    set slack [worst_slack $delay]
    if {$slack eq ""} {
      puts "flat timing: no $label path found"
      set failed 1
      continue
    }
    set verdict pass
    if {$slack < $limit} {
      set verdict FAIL
      set failed 1
    }
    puts [format "flat %s %s %s: worst slack %.1f ps, limit %.1f ps, %s" $mode $corner $label $slack $limit $verdict]
  }
  foreach bank $banks {
    puts [format "flat %s %s %s: setup %.1f ps, hold %.1f ps" $mode $corner $bank \
      [dict get $summary $bank max] [dict get $summary $bank min]]
  }
  return $failed
}

if {[catch {flat_timing} failed]} {
  puts "flat timing: $failed"
  exit 1
}
exit $failed
