set build $::env(ECA_BUILD)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# timing views at both corners, macros last
set bank_views [dict create SS $::env(BANK_LIB) FF $::env(BANK_LIB_FF)]
define_corners SS FF
set lib_dir $platform/lib/NLDM
foreach corner {SS FF} {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
  read_liberty -corner $corner [dict get $bank_views $corner]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc wire_values {} {
  source $::platform/setRC.tcl
  # M8 and M9 carry only the mesh, but the grid's drop analysis needs their resistance
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
  # clock wires run on M4 to M7, far below the platform's thin-layer value
  set_wire_rc -clock -layer M5
}

# scan_en stays free in layout, so that the enable is timed and shift paths get hold repair
proc read_constraints {} {
  read_sdc constraints/eca.sdc
  unset_case_analysis [get_ports scan_en]
  wire_values
  set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}
}

proc open_stage {name} {
  read_db $::build/$name.odb
  read_constraints
  set_routing_layers -signal M2-M7 -clock M4-M7
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# clock arrival at the rising edge, midway between early and late
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene $pin}
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# clock pins of the macros of one master
proc macro_clock_pins {master} {
  set pins {}
  foreach cell [get_cells -filter "ref_name == $master" *] {
    lappend pins [get_pins [get_full_name $cell]/clk]
  }
  return $pins
}

# top flops, coefficient rams and bank clock pins of clk, the banks counted with their own insertion
proc clock_groups {scene} {
  set groups [dict create flop {} ram {} bank {}]
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if {[string match ICG* $master] || $master in {fakeram7_256x32 eca_bank}} continue
    set time [clock_arrival $pin $scene]
    if {$time ne ""} {
      dict lappend groups flop $time
    }
  }
  foreach pin [macro_clock_pins fakeram7_256x32] {
    set time [clock_arrival $pin $scene]
    if {$time ne ""} {
      dict lappend groups ram $time
    }
  }
  foreach pin [macro_clock_pins eca_bank] {
    set time [clock_arrival $pin $scene]
    if {$time ne ""} {
      dict lappend groups bank [expr {$time + $::bank_insertion($scene)}]
    }
  }
  return $groups
}

proc report_clock_spread {label scene} {
  set groups [clock_groups $scene]
  set all {}
  foreach group {flop ram bank} {
    set times [dict get $groups $group]
    if {![llength $times]} continue
    lappend all {*}$times
    puts [format "%s %s: %d %s pins, mean %.1f ps, %.1f to %.1f ps" $label $scene [llength $times] $group \
      [mean_of $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  puts [format "%s %s: insertion %.1f ps, spread %.1f ps" $label $scene \
    [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}

# mean clock arrival inside a routed bank from its clock pin, as flat timing over both levels
# reads it: the bank views' own figure, less what it exceeded that reading by on the release
# layouts (171.3 against 157.0 ps at SS, 104.8 against 97.0 ps at FF)
foreach {corner short} {SS 14.3 FF 7.8} {
  set path [file join [file dirname $::env(BANK_LIB_FF)] eca_bank_$corner.context]
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {insertion ([0-9.]+)} $text -> insertion]} {
    error "no insertion in $path"
  }
  set bank_insertion($corner) [expr {$insertion - $short}]
}
