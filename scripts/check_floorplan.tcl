# LEFS, DEF and SETTINGS come from the environment
source $::env(SETTINGS)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc check {ok text} {
  global failures
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
check [expr {abs([um [$die dx]] - $die_width) < 0.01 && abs([um [$die dy]] - $die_height) < 0.01}] \
  [format "outline %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set rams {}
set cells 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $ram_master} {
    lappend rams $inst
  } else {
    incr cells
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {$used / $core_area}]
check [expr {abs($utilization - $target_utilization) <= 0.02}] \
  [format "utilization %.1f%% (target %.0f%% +- 2)" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
check [expr {$unplaced == 0}] "$unplaced of [llength [$block getInsts]] instances unplaced"

# macro stack: ram 2r faces east, ram 2r+1 faces west, rows 0 and 1 north
check [expr {[llength $rams] == 8}] "[llength $rams] instances of $ram_master"
set middle [expr {[um [$die yMax]] / 2.0}]
proc ram_index {inst} {
  set value 0
  foreach number [regexp -all -inline {[0-9]+} [$inst getName]] {
    set value [expr {$value * 16 + $number}]
  }
  return $value
}
set rams [lsort -command {apply {{a b} {expr {[ram_index $a] - [ram_index $b]}}}} $rams]
set index 0
foreach inst $rams {
  set name [$inst getName]
  set row [expr {$index / 2}]
  set want [expr {$index % 2 ? "R0" : "MY"}]
  check [expr {[$inst getOrient] eq $want}] "$name orientation [$inst getOrient] (want $want)"
  set box [$inst getBBox]
  set north [expr {[um [$box yMin]] > $middle}]
  check [expr {$north == ($row < 2)}] "$name row $row in the [expr {$row < 2 ? {north} : {south}}] band"
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed"
  check [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] "$name inside the core"
  incr index
}

# keep-outs: no cell within the halo of a ram, no rams overlapping
set halo [expr {round($ram_halo * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $ram_master} continue
  set box [$inst getBBox]
  foreach ram $rams {
    set keep [$ram getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] within the halo of [$ram getName]"
      }
    }
  }
}
check [expr {$intruders == 0}] "$intruders cells within $ram_halo um of a ram"
set overlaps 0
foreach a $rams {
  foreach b $rams {
    if {[$a getId] >= [$b getId]} continue
    set one [$a getBBox]
    set two [$b getBBox]
    if {[$one xMax] > [$two xMin] && [$two xMax] > [$one xMin] && [$one yMax] > [$two yMin] && [$two yMax] > [$one yMin]} {
      incr overlaps
    }
  }
}
check [expr {$overlaps == 0}] "$overlaps ram overlaps"

# pins: every signal pin on the spine edge, on the pin layers
set off_side 0
set off_layer 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] > [$die xMin]} {
        incr off_side
        puts "  [$bterm getName] off the spine edge"
      }
      if {[[$box getTechLayer] getName] ni $pin_layers} {
        incr off_layer
        puts "  [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
check [expr {$off_side == 0}] "$off_side pins off the $pin_side edge"
check [expr {$off_layer == 0}] "$off_layer pins off $pin_layers"

# supplies: pins on the strap layer, nothing above it
set top_number [[[$block getTech] findLayer $supply_pin_layer] getRoutingLevel]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    check 0 "supply net $name"
    continue
  }
  set layers {}
  foreach pin [[$block findBTerm $name] getBPins] {
    foreach box [$pin getBoxes] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  check [expr {[dict keys $layers] eq $supply_pin_layer}] "$name pins on [dict keys $layers]"
  set high 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $top_number} {
        incr high
      }
    }
  }
  check [expr {$high == 0}] "$name has $high shapes above $supply_pin_layer"
  set loose 0
  foreach ram $rams {
    set iterm [$ram findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      incr loose
    }
  }
  check [expr {$loose == 0}] "$name reaches every ram ($loose loose)"
}

# routing layers from the settings
set signal_top [lindex [split $signal_layers -] 1]
set clock_top [lindex [split $clock_layers -] 1]
check [expr {[[[$block getTech] findLayer $signal_top] getRoutingLevel] <= $top_number && [[[$block getTech] findLayer $clock_top] getRoutingLevel] <= $top_number}] \
  "signals up to $signal_top, clock up to $clock_top"

# scan: every flop a scan flop in one of the chains, from scan_in to scan_out; spare flops are
# scan-less by choice, tied low and unloaded, and counted apart
set flops {}
set plain 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]] && [$master isSequential]} {
    incr spares
  } elseif {[string match $scan_family [$master getName]]} {
    dict set flops [$inst getName] $inst
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    incr plain
    if {$plain <= 5} {
      puts "  [$inst getName] ([$master getName]) is no scan flop"
    }
  }
}
check [expr {$plain == 0}] "$plain flops without scan, $spares spare flops aside"
check [expr {[dict size $flops] > 0}] "[dict size $flops] scan flops"
set enables {}
set queue [list [list [[$block findBTerm $scan_enable] getNet] 0]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  if {[dict exists $enables [$net getId]]} continue
  dict set enables [$net getId] $inverted
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
      lappend queue [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [regexp {^(CK)?INV} $master]}]]
    }
  }
}
set stray 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match $scan_family $master] && ![string match ICG* $master]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || ![dict exists $enables [$net getId]] || [dict get $enables [$net getId]]} {
    incr stray
  }
}
check [expr {$stray == 0}] "$stray scan or gate enables off $scan_enable"

set firsts {}
foreach port $sync_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
  set nets [list [$bterm getNet]]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match $scan_family [[[$iterm getInst] getMaster] getName]]} {
        lappend firsts [[$iterm getInst] getName]
      }
    }
  }
}

# follow each chain through buffers and inverters
proc chain_reach {net} {
  global scan_family scan_out_port
  set found {}
  set queue [list $net]
  set visited {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getId]]} continue
    dict set visited [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match "$scan_out_port\\\[*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match $scan_family $master]} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return $found
}
set seen {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "$scan_in_port\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    check 0 "chain $chain has its ports"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set ended ""
  while {1} {
    set found [chain_reach $net]
    if {[llength $found] != 1} {
      puts "  chain $chain [expr {[llength $found] ? {forks} : {stops}}] after [expr {$last eq {} ? {its port} : $last}]"
      break
    }
    lassign [lindex $found 0] kind what
    if {$kind eq "port"} {
      set ended $what
      break
    }
    set last [$what getName]
    if {[dict exists $seen $last]} {
      puts "  chain $chain loops at $last"
      break
    }
    dict set seen $last $chain
    incr length
    set net [[$what findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  check [expr {$ended eq "$scan_out_port\[$chain\]"}] "chain $chain from $scan_in_port\[$chain\] to [expr {$ended eq {} ? {nowhere} : $ended}], $length flops"
  check [expr {$last ni $firsts}] "chain $chain does not end on a first synchronizer stage"
  lappend lengths $length
}
check [expr {[dict size $seen] == [dict size $flops]}] "[dict size $seen] of [dict size $flops] scan flops on chains"
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check [expr {$spread <= 0.02 * [tcl::mathfunc::max {*}$lengths] + 2}] "chain lengths $lengths"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
