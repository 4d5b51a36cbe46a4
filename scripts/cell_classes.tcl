# cell count by class of one database: CLASSES_DB names it, CLASSES_OUT takes the table
read_db $::env(CLASSES_DB)

# The class comes from the master first, then from the name that the repair or tree step gave.
# Synthesis names cells _N_ or after their register, so any other name on a buffer or inverter
# is a repeater.
proc cell_class {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  switch -glob -- $cell {
    FILLER* - DECAP* { return fill }
    TAPCELL* { return tap }
    TIEHI* - TIELO* { return tie }
  }
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return hold
  }
  if {[regexp {^(clkbuf|clkload|clkinv|clock_|ram_clock_)} $name]} {
    return clock
  }
  if {[string match SDF* $cell]} {
    return scan
  }
  if {[$master isSequential]} {
    return logic
  }
  set synthesized [expr {[regexp {^_[0-9]+_$} $name] || [regexp {[.$\[]} $name]}]
  if {!$synthesized && [regexp {^(BUF|INV|CKINV|HB)} $cell]} {
    return repeater
  }
  return logic
}

set classes {logic scan clock hold repeater tap tie macro fill}
foreach class $classes {
  set count($class) 0
  set area($class) 0
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  incr count($class)
  set master [$inst getMaster]
  set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# what each hold buffer is for, by the pin at the end of its chain and the driver at its head
proc is_hold {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

# the endpoints that a cell's output reaches through combinational cells
proc hold_sink {inst {depth 0}} {
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      lappend sinks output
    }
    foreach load_term [$net getITerms] {
      if {![$load_term isInputSignal]} continue
      set load [$load_term getInst]
      set master [$load getMaster]
      set pin [[$load_term getMTerm] getName]
      if {[$master isBlock]} {
        lappend sinks [expr {[string match scan_in* $pin] ? "block scan" : "block"}]
      } elseif {$pin eq "SI"} {
        lappend sinks shift
      } elseif {$pin eq "SE"} {
        lappend sinks enable
      } elseif {[$master isSequential]} {
        lappend sinks data
      } elseif {$depth < 8} {
        lappend sinks {*}[hold_sink $load [expr {$depth + 1}]]
      }
    }
  }
  return [lsort -unique $sinks]
}

proc hold_head {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_hold $driver]} break
    set inst $driver
  }
  if {$driver ne "" && [regexp {^input[0-9]+$} [$driver getName]]} {
    return port
  }
  if {$driver ne "" && [[$driver getMaster] isBlock]} {
    return block
  }
  return register
}

set purposes {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set sinks [lsort -unique [hold_sink $inst]]
  set head [hold_head $inst]
  if {"shift" in $sinks || "block scan" in $sinks} {
    set purpose shift
  } elseif {$head eq "port"} {
    set purpose input
  } elseif {"block" in $sinks} {
    set purpose "macro input"
  } elseif {$head eq "block"} {
    set purpose "block output"
  } elseif {"output" in $sinks} {
    set purpose output
  } elseif {"enable" in $sinks} {
    set purpose "scan enable"
  } else {
    set purpose register
  }
  dict incr purposes $purpose
}

set out [open $::env(CLASSES_OUT) w]
set cells 0
foreach class $classes {
  if {$class ni {macro fill}} {
    incr cells $count($class)
  }
  puts $out [format "%-9s %7d %10.1f" $class $count($class) $area($class)]
}
puts $out [format "%-9s %7d" cells $cells]
foreach purpose [lsort [dict keys $purposes]] {
  puts $out [format "hold for %-12s %7d" $purpose [dict get $purposes $purpose]]
}
close $out
