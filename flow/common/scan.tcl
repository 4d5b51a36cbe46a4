# mux-D scan by database edits: swap after the floorplan, stitch by location after placement

proc scan_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# replace every flop whose master matches pattern by scan_master, SE on the enable port
proc scan_swap {pattern scan_master enable_port} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $scan_master]
  if {$master eq "NULL"} {
    error "scan: no master $scan_master"
  }
  set enable [port_net $block $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "scan: $name has no pin $pin"
      }
      dict set nets $pin [$iterm getNet]
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to $scan_master"
  return $swapped
}

# flops whose data comes straight from one of the ports (first synchronizer stages)
proc scan_first_stages {block family ports} {
  set firsts {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    set nets [list [$bterm getNet]]
    # through port buffers
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match $family [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
          lappend firsts [$inst getName]
        }
      }
    }
  }
  return $firsts
}

# serpentine order over bands of rows, cut into chains of equal length
proc scan_stitch {scan_family chains in_port out_port sync_ports {band_um 4.32}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($band_um * $dbu)}]
  set firsts [scan_first_stages $block $scan_family $sync_ports]
  set keys {}
  foreach inst [$block getInsts] {
    if {![string match $scan_family [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keys [list $row $along $inst]
  }
  set ordered [lmap key [lsort -command scan_key_compare $keys] {lindex $key 2}]
  set count [llength $ordered]
  if {$count < $chains} {
    error "scan: $count flops for $chains chains"
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set members [lrange $ordered $first $last]
    # a first synchronizer stage never ends a chain
    while {[[lindex $members end] getName] in $firsts} {
      set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
    }
    set previous [port_net $block "$in_port\[$chain\]"]
    foreach inst $members {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
        [$inst findITerm QN] connect $previous
      }
    }
    scan_drive_port $block "$out_port\[$chain\]" $previous
    puts "scan: chain $chain has [llength $members] flops"
  }
}

proc scan_key_compare {a b} {
  set row [expr {[lindex $a 0] - [lindex $b 0]}]
  if {$row != 0} {
    return $row
  }
  expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}
}

# the port keeps its buffer: its input moves from the tie cell to the chain's end
proc scan_drive_port {block port net} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set port_net [$bterm getNet]
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set input [$driver findITerm A]
      if {[string match BUF* [[$driver getMaster] getName]] && $input ne "NULL"} {
        set tie [$input getNet]
        $input disconnect
        $input connect $net
        scan_drop_unused_tie $tie
        return
      }
      $iterm disconnect
      scan_drop_unused_tie $port_net
      $bterm disconnect
      $bterm connect $net
      return
    }
  }
  if {$port_net ne "NULL"} {
    $bterm disconnect
  }
  $bterm connect $net
}

proc scan_drop_unused_tie {net} {
  if {$net eq "NULL"} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

# clock port behind a clock pin, through buffers and clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set source $candidate
      }
    }
    if {$source eq "NULL"} break
    set inst [$source getInst]
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $pin] getNet]
  }
  return ""
}

# net that feeds a chain from its scan input port, behind the port buffer where there is one
proc scan_chain_head {block port} {
  set net [port_net $block $port]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# buffers and inverters left without a load once the chains moved
proc scan_drop_dead_buffers {block} {
  set dropped 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} continue
        set loads 0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {$loads} continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL" && ![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
      }
      incr dropped
      set again 1
    }
  }
  return $dropped
}

# Stitch again once the clock tree stands: every chain walks the flops of one clock leaf before the
# next, with the leaves in a serpentine over bands of rows, so a hop crosses between two branches of
# the tree only where its chain leaves a leaf. Stitched by location alone, about half of the hops
# crossed, and the skew between gated branches ate the hold of a hop that has no logic on it.
proc scan_stitch_by_leaf {insts chains in_port out_port firsts {band_um 4.32}} {
  set block [ord::get_db_block]
  set band [expr {round($band_um * [$block getDbUnitsPerMicron])}]
  set leaves {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $band}]
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $row [expr {$row % 2 ? -$x : $x}] $inst $x $y]
  }
  set groups {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 3]}]
      set sum_y [expr {$sum_y + [lindex $member 4]}]
    }
    set row [expr {round($sum_y / [llength $members]) / $band}]
    set x [expr {round($sum_x / [llength $members])}]
    lappend groups [list $row [expr {$row % 2 ? -$x : $x}] [lsort -command scan_key_compare $members]]
  }
  set ordered {}
  foreach group [lsort -command scan_key_compare $groups] {
    foreach member [lindex $group 2] {
      lappend ordered [lindex $member 2]
    }
  }

  set count [llength $ordered]
  set stitched {}
  set crossings 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $ordered [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    while {[[lindex $members end] getName] in $firsts} {
      set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
    }
    set previous [scan_chain_head $block "$in_port\[$chain\]"]
    set leaf ""
    foreach inst $members {
      set clock [[$inst findITerm CLK] getNet]
      if {$leaf ne "" && $clock ne $leaf} {
        incr crossings
      }
      set leaf $clock
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
        [$inst findITerm QN] connect $previous
      }
    }
    scan_drive_port $block "$out_port\[$chain\]" $previous
    lappend stitched $members
  }
  set dropped [scan_drop_dead_buffers $block]
  puts "scan: $count flops of [dict size $leaves] clock leaves in $chains chains, $crossings hops between leaves, $dropped buffers dropped"
  return $stitched
}
