source [file dirname [info script]]/flat_load.tcl

# buses between the spine and the banks, named by the bank pins they cross; the ingress by its ports
set default_buses {
  crossbar {u_bank*/in_valid u_bank*/in_kind* u_bank*/in_stripe* u_bank*/in_word* u_bank*/in_data* u_bank*/in_coef*}
  drain {u_bank*/in_drain*}
  grant {u_bank*/in_hold u_bank*/in_wait_full}
  egress {u_bank*/out_valid u_bank*/out_data* u_bank*/out_row* u_bank*/out_word_last}
  ready {u_bank*/out_ready}
  reports {u_bank*/out_written* u_bank*/out_done*}
  ingress {rx*_valid rx*_data* rx*_stripe* rx*_frag* rx*_offset*}
}

proc bus_objects {patterns} {
  set objects {}
  foreach pattern $patterns {
    set found [get_pins -quiet $pattern]
    if {![llength $found]} {
      set found [get_ports -quiet $pattern]
    }
    if {![llength $found]} {
      error "$pattern matches no pin or port"
    }
    lappend objects {*}$found
  }
  return $objects
}

proc repeater {ref} {
  if {![info exists ::repeaters($ref)]} {
    set cell [lindex [get_lib_cells -quiet */$ref] 0]
    set ::repeaters($ref) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return $::repeaters($ref)
}

# one record a path point: pin name, arrival, cell, side (top, port or the block instance), whether
# it drives a net, and the pin itself
proc path_points {path_end} {
  set points {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
      set ref port
      set side port
      set drives [expr {[get_property $pin direction] eq "input"}]
    } else {
      set ref [get_property [get_cells -of_objects $pin] ref_name]
      set side top
      regexp {^([^/]+)/.*/} $name -> side
      set drives [expr {[get_property $pin direction] eq "output"}]
    }
    lappend points [list $name [get_property $point arrival] $ref $side $drives $pin]
  }
  return $points
}

# the block pin that the net of a top-level pin carries into or out of a block
proc block_pin {point block} {
  set net [get_nets -of_objects [lindex $point 5]]
  foreach pin [get_pins -quiet -of_objects $net] {
    set name [get_full_name $pin]
    if {[string match $block/* $name] && [llength [split $name /]] == 2} {
      return $name
    }
  }
  error "no pin of $block on the net of [lindex $point 0]"
}

proc outside {point} {
  expr {[lindex $point 3] in {top port}}
}

# the stretch of a path outside the banks that holds the bus crossing: first and last point,
# the pins or ports it starts and ends at, and the side the crossing is on
proc top_segment {points members} {
  set last [expr {[llength $points] - 1}]
  set first -1
  for {set index 0} {$index <= $last + 1} {incr index} {
    set out [expr {$index <= $last && [outside [lindex $points $index]]}]
    if {$out && $first < 0} {
      set first $index
    }
    if {$out || $first < 0} continue

    set end_index [expr {$index - 1}]
    if {$first == 0} {
      set start [lindex $points 0 0]
    } else {
      set start [block_pin [lindex $points $first] [lindex $points [expr {$first - 1}] 3]]
    }
    if {$end_index == $last} {
      set end [lindex $points $last 0]
    } else {
      set end [block_pin [lindex $points $end_index] [lindex $points $index 3]]
    }
    if {[dict exists $members $start]} {
      return [list $first $end_index $start $end start]
    }
    if {[dict exists $members $end]} {
      return [list $first $end_index $start $end end]
    }
    set first -1
  }
  error "path from [lindex $points 0 0] crosses no pin of the bus"
}

# delays of a stretch of points: wire from a driver to the next load, cell from an input to its output
proc stretch_delays {points from to} {
  set wire 0.0
  set cell 0.0
  set count 0
  for {set index $from} {$index < $to} {incr index} {
    set here [lindex $points $index]
    set next [lindex $points [expr {$index + 1}]]
    set step [expr {[lindex $next 1] - [lindex $here 1]}]
    if {[lindex $here 4]} {
      set wire [expr {$wire + $step}]
    } else {
      set cell [expr {$cell + $step}]
      incr count [repeater [lindex $here 2]]
    }
  }
  list $wire $cell $count
}

# geometry of the routed top: placements and port locations from the DEF, pin shapes from the LEFs
proc read_lefs {files} {
  foreach file $files {
    set channel [open [readable $file]]
    set macro ""
    set pin ""
    while {[gets $channel line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        MACRO { set macro [lindex $words 1]; set pin "" }
        SIZE { set ::macro_size($macro) [list [lindex $words 1] [lindex $words 3]] }
        PIN { set pin [lindex $words 1] }
        END { if {[lindex $words 1] eq $pin} { set pin "" } }
        RECT {
          if {$pin eq "" || [info exists ::pin_box($macro/$pin)]} continue
          lassign [lrange $words 1 4] x1 y1 x2 y2
          set ::pin_box($macro/$pin) [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
        }
      }
    }
    close $channel
  }
}

proc read_placements {def instances ports} {
  foreach name $instances { set wanted($name) 1 }
  foreach name $ports { set wanted($name) 1 }
  set channel [open [readable $def]]
  set section ""
  set current ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^(COMPONENTS|PINS) } $line -> section]} continue
    if {[string match "END PINS*" $line]} break
    if {[string match "END COMPONENTS*" $line]} {
      set section ""
      continue
    }
    if {$section eq ""} continue
    set start [string first "- " $line]
    if {$start >= 0} {
      incr start 2
      set current [string map {\\ {}} [string range $line $start [expr {[string first " " $line $start] - 1}]]]
      if {![info exists wanted($current)]} {
        set current ""
      }
    }
    if {$current eq ""} continue
    if {[regexp {(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
      if {$section eq "COMPONENTS"} {
        regexp {^\s*- \S+ (\S+)} $line -> master
        set ::placement($current) [list $master [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orient]
      } else {
        set ::placement($current) [list port [expr {$x / 1000.0}] [expr {$y / 1000.0}] N]
      }
      set current ""
    }
  }
  close $channel
  foreach name [concat $instances $ports] {
    if {![info exists ::placement($name)]} {
      error "$name is not placed in $def"
    }
  }
}

proc position {name} {
  if {[info exists ::placement($name)]} {
    return [lrange $::placement($name) 1 2]
  }
  set slash [string last / $name]
  set inst [string range $name 0 [expr {$slash - 1}]]
  set pin [string range $name [expr {$slash + 1}] end]
  lassign $::placement($inst) master x y orient
  if {![info exists ::pin_box($master/$pin)]} {
    error "no shape for pin $pin of $master"
  }
  lassign $::pin_box($master/$pin) px py
  lassign $::macro_size($master) width height
  switch -- $orient {
    N { list [expr {$x + $px}] [expr {$y + $py}] }
    S { list [expr {$x + $width - $px}] [expr {$y + $height - $py}] }
    FN { list [expr {$x + $width - $px}] [expr {$y + $py}] }
    FS { list [expr {$x + $px}] [expr {$y + $height - $py}] }
    default { error "$inst has orientation $orient" }
  }
}

proc instance_of {name} {
  if {[string first / $name] < 0} {
    return $name
  }
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

proc distance {from to} {
  lassign [position $from] x1 y1
  lassign [position $to] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# routed length by layer of some nets of the top
proc routed_lengths {def nets} {
  foreach name $nets { set wanted($name) 1 }
  set channel [open [readable $def]]
  while {[gets $channel line] >= 0} {
    if {[string match "NETS *" $line]} break
  }
  set current ""
  while {[gets $channel line] >= 0} {
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set name [string map {\\ {}} $name]
      set current [expr {[info exists wanted($name)] ? $name : ""}]
    }
    if {$current eq ""} continue
    if {[regexp {(?:ROUTED|NEW) (\S+) (.*)$} $line -> layer rest]} {
      regsub {RECT.*$} $rest {} rest
      set previous {}
      foreach {match x y} [regexp -all -inline {\( (\S+) (\S+)(?: \S+)? \)} $rest] {
        if {[llength $previous]} {
          lassign $previous px py
          if {$x eq "*"} { set x $px }
          if {$y eq "*"} { set y $py }
          dict incr lengths($current) $layer [expr {abs($x - $px) + abs($y - $py)}]
        }
        set previous [list $x $y]
      }
    }
    if {[string match "*;" [string trimright $line]]} {
      set current ""
    }
  }
  close $channel
  set result {}
  foreach name $nets {
    dict set result $name [expr {[info exists lengths($name)] ? $lengths($name) : {}}]
  }
  return $result
}

# the run of buffers and inverters next to the crossing: from the last logic output to a bank
# input pin, or from a bank output pin or input port to the first logic input
proc repeated_run {points segment} {
  lassign $segment first last start end side
  if {$side eq "end"} {
    set index $last
    while {$index - 1 >= $first && [repeater [lindex $points $index 2]]} {
      incr index -2
    }
    set to [expr {$last < [llength $points] - 1 ? $last + 1 : $last}]
    if {$index < $first} {
      return [list [expr {$first - 1}] $to $start $end]
    }
    return [list $index $to [lindex $points $index 0] $end]
  }
  set index $first
  if {[lindex $points $index 4]} {
    incr index
  }
  while {$index + 1 <= $last && [repeater [lindex $points $index 2]]} {
    incr index 2
  }
  set from [expr {$first > 0 ? $first - 1 : $first}]
  if {$index > $last} {
    return [list $from [expr {$last + 1}] $start $end]
  }
  return [list $from $index $start [lindex $points $index 0]]
}

proc top_nets {points from to} {
  set nets {}
  for {set index $from} {$index < $to} {incr index} {
    set here [lindex $points $index]
    if {![lindex $here 4]} continue
    if {![outside $here]} {
      set here [lindex $points [expr {$index + 1}]]
    }
    lappend nets [get_full_name [get_nets -of_objects [lindex $here 5]]]
  }
  return $nets
}

# figures of a path's top segment and of the repeated run in it
proc measure {record} {
  lassign $record slack points segment
  lassign $segment first last start end side
  set from [expr {$first > 0 ? $first - 1 : $first}]
  set to [expr {$last < [llength $points] - 1 ? $last + 1 : $last}]
  lassign [stretch_delays $points $from $to] wire cell count

  # a register's clock to output counts with the cells
  set launch 0.0
  if {$first == 0 && [lindex $points 0 2] ne "port"} {
    foreach pin [get_pins -of_objects [get_cells -of_objects [lindex $points 0 5]]] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        set launch [expr {[lindex $points 0 1] - [get_property $pin arrival_max_rise]}]
      }
    }
  }

  lassign [repeated_run $points $segment] run_from run_to run_start run_end
  lassign [stretch_delays $points $run_from $run_to] run_wire run_cell run_count
  dict create slack $slack start $start end $end length [distance $start $end] repeaters $count \
    wire $wire cells [expr {$cell + $launch}] launch $launch from $from to $to \
    run_start $run_start run_end $run_end run_length [distance $run_start $run_end] \
    run_repeaters $run_count run_wire $run_wire run_cells $run_cell
}

proc layers_text {lengths} {
  set parts {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend parts [format "%s %.1f" $layer [expr {[dict get $lengths $layer] / 1000.0}]]
  }
  join $parts {, }
}

proc report_path {label record def} {
  set points [lindex $record 1]
  set figures [measure $record]
  dict with figures {}

  puts [format "\nspine %s: slack %.1f ps, %s to %s" $label $slack [lindex $points 0 0] [lindex $points end 0]]
  puts [format "  %-52s %-22s %7s %7s %7s %8s" point cell x y incr arrival]
  set previous ""
  foreach point $points {
    lassign $point name arrival ref
    set x ""
    set y ""
    if {[outside $point]} {
      lassign [position $name] x y
      set x [format %.1f $x]
      set y [format %.1f $y]
    }
    set step [expr {$previous eq "" ? "" : [format %.1f [expr {$arrival - $previous}]]}]
    puts [format "  %-52s %-22s %7s %7s %7s %8.1f" $name $ref $x $y $step $arrival]
    set previous $arrival
  }

  puts [format "  segment %s to %s: Manhattan %.1f um, %d repeaters, wire %.1f ps, cells %.1f ps" \
    $start $end $length $repeaters $wire $cells]
  if {$launch > 0} {
    puts [format "    (cells include the clock to output of %.1f ps)" $launch]
  }
  puts [format "  repeated run %s to %s: Manhattan %.1f um, %d repeaters, wire %.1f ps, repeaters %.1f ps" \
    $run_start $run_end $run_length $run_repeaters $run_wire $run_cells]

  # routed length of the segment's nets, the crossing nets included
  set total {}
  set sum 0
  dict for {net lengths} [routed_lengths $def [top_nets $points $from $to]] {
    if {![dict size $lengths]} {
      error "net $net has no route in $def"
    }
    puts "  routed $net (um): [layers_text $lengths]"
    dict for {layer value} $lengths {
      dict incr total $layer $value
      incr sum $value
    }
  }
  puts [format "  routed, whole nets with any branches: %.1f um (%s)" [expr {$sum / 1000.0}] [layers_text $total]]
}

proc spine_buses {} {
  set corner [setting FLAT_CORNER SS]
  set mode [setting SIGNOFF_MODE func]
  set ::env(SIGNOFF_MODE) $mode
  set def [readable [setting SPINE_DEF]]
  set lefs [setting SPINE_LEFS]
  set buses [setting SPINE_BUSES $::default_buses]

  load_flat $corner

  # the bank's partial-sum rams have a typical view only, so they get 10% each way, as in the
  # bank's own constraints
  set ::clock_tree_built 1
  read_sdc [readable constraints/eca.sdc]
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

  puts "spine buses $mode $corner, routed top $def"

  # paths of each bus, kept as plain records, since a path search frees the paths of the last one
  set instances {}
  set ports {}
  foreach {bus patterns} $buses {
    set objects [bus_objects $patterns]
    set members {}
    foreach object $objects {
      dict set members [get_full_name $object] 1
    }
    set ends [find_timing_paths -through $objects -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} {
      error "no path through $bus ($patterns)"
    }
    set records {}
    foreach path_end $ends {
      set points [path_points $path_end]
      set segment [top_segment $points $members]
      lappend records [list [get_property $path_end slack] $points $segment]
      foreach point $points {
        if {![outside $point]} continue
        if {[lindex $point 2] eq "port"} {
          lappend ports [lindex $point 0]
        } else {
          lappend instances [instance_of [lindex $point 0]]
        }
      }
      foreach name [lrange $segment 2 3] {
        if {[string first / $name] < 0} {
          lappend ports $name
        } else {
          lappend instances [instance_of $name]
        }
      }
    }
    dict set paths $bus [list [dict size $members] $records]
  }

  read_lefs $lefs
  read_placements $def [lsort -unique $instances] [lsort -unique $ports]

  # each bus: its worst path by slack and its longest top segment
  puts "worst setup path to each endpoint through each bus, the worst of them by slack in the table;"
  puts "segment from the launch register, bank pin or port to the capture register, bank pin or port;"
  puts "run, the buffers and inverters next to the bank pin or port, with the logic output or input at its end\n"
  set columns "%-9s %5s %5s %7s %7s %4s %6s %6s %6s %4s %6s %6s %8s"
  puts [format $columns bus pins paths slack segment reps wire cells run reps wire cells longest]
  puts [format $columns "" "" "" (ps) (um) "" (ps) (ps) (um) "" (ps) (ps) (um)]
  set longest_bus ""
  set longest_length -1
  set run_bus ""
  set run_length -1
  foreach bus [dict keys $paths] {
    lassign [dict get $paths $bus] count records
    set worst ""
    set longest ""
    set length -1
    foreach record $records {
      lassign $record slack points segment
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst $record
      }
      set span [distance [lindex $segment 2] [lindex $segment 3]]
      if {$span > $length} {
        set length $span
        set longest $record
      }
    }
    set figures [measure $worst]
    puts [format "%-9s %5d %5d %7.1f %7.1f %4d %6.1f %6.1f %6.1f %4d %6.1f %6.1f %8.1f" $bus $count \
      [llength $records] {*}[lmap key {slack length repeaters wire cells run_length run_repeaters run_wire run_cells} \
      {dict get $figures $key}] $length]
    lappend ends_text [format "  %-9s worst %s to %s; longest %s to %s" $bus [dict get $figures start] \
      [dict get $figures end] [lindex $longest 2 2] [lindex $longest 2 3]]
    dict set summary $bus [list $worst $longest]
    if {$length > $longest_length} {
      set longest_bus $bus
      set longest_length $length
    }
    if {[dict get $figures run_length] > $run_length} {
      set run_bus $bus
      set run_length [dict get $figures run_length]
    }
  }
  puts [join $ends_text \n]

  puts [format "\nlongest bus: %s, %.1f um" $longest_bus $longest_length]
  lassign [dict get $summary $longest_bus] worst longest
  report_path "$longest_bus worst path" $worst $def
  if {$longest ne $worst} {
    report_path "$longest_bus longest path" $longest $def
  }
  if {$run_bus ne $longest_bus} {
    puts [format "\nlongest run: %s, %.1f um" $run_bus $run_length]
    report_path "$run_bus worst path" [lindex [dict get $summary $run_bus] 0] $def
  }
}

if {[catch {spine_buses} message]} {
  puts "spine buses: $message"
  exit 1
}
exit 0
