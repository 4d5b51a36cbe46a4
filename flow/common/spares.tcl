set spare_prefix spare_

# one group, largest first
# The library has no 2:1 mux, so the AO22 serves as one with a spare inverter on its select.
set spare_group {
  flop DFFHQNx1_ASAP7_75t_R
  aoi AOI22x1_ASAP7_75t_R
  ao AO22x1_ASAP7_75t_R
  nand0 NAND2x1_ASAP7_75t_R
  nand1 NAND2x1_ASAP7_75t_R
  nor0 NOR2x1_ASAP7_75t_R
  nor1 NOR2x1_ASAP7_75t_R
  inv0 INVx1_ASAP7_75t_R
  inv1 INVx1_ASAP7_75t_R
  tie TIELOx1_ASAP7_75t_R
}

proc is_spare {inst} {
  string match "${::spare_prefix}*" [$inst getName]
}

proc site_up {x origin site} {
  expr {$origin - (($origin - $x) / $site) * $site}
}

proc site_down {x origin site} {
  expr {$origin + (($x - $origin) / $site) * $site}
}

# rows and their free stretches, keyed by row bottom
proc spare_rows {block} {
  set segments [dict create]
  set orients [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [lindex [$row getOrigin] 0]]
    dict set orients [$box yMin] [$row getOrient]
    set height [expr {[$box yMax] - [$box yMin]}]
    set site [[$row getSite] getWidth]
  }
  set bottom [tcl::mathfunc::min {*}[dict keys $segments]]

  # taken stretches
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  set taken [dict create]
  foreach box $boxes {
    set first [expr {max(0, ([$box yMin] - $bottom) / $height)}]
    set last [expr {([$box yMax] - $bottom - 1) / $height}]
    for {set i $first} {$i <= $last} {incr i} {
      set y [expr {$bottom + $i * $height}]
      if {[dict exists $segments $y]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }

  # free stretches
  set gaps [dict create]
  dict for {y row_segments} $segments {
    set spans {}
    if {[dict exists $taken $y]} {
      set spans [lsort -integer -index 0 [dict get $taken $y]]
    }
    set free {}
    foreach segment $row_segments {
      lassign $segment start end origin
      set cursor $start
      foreach span [concat $spans [list [list $end $end]]] {
        lassign $span low high
        if {$high < $cursor || $low > $end} continue
        set low [site_down [expr {min($low, $end)}] $origin $site]
        set from [site_up $cursor $origin $site]
        if {$low > $from} {
          lappend free [list $from $low $origin]
        }
        set cursor [expr {max($cursor, $high)}]
      }
    }
    dict set gaps $y $free
  }
  dict create segments $segments orients $orients gaps $gaps height $height site $site
}

# best spot for a cell of the given width inside a tile: {distance y x gap_index}, or nothing
proc spare_spot {gaps ys tile width height site} {
  lassign $tile x0 y0 x1 y1
  set cx [expr {($x0 + $x1) / 2.0}]
  set cy [expr {($y0 + $y1) / 2.0}]
  set best {}
  foreach y $ys {
    set dy [expr {abs($y + $height / 2.0 - $cy)}]
    if {[llength $best] && $dy >= [lindex $best 0]} break
    set index -1
    foreach gap [dict get $gaps $y] {
      incr index
      lassign $gap start end origin
      set low [site_up [expr {max($start, $x0)}] $origin $site]
      set high [site_down [expr {min($end, $x1) - $width}] $origin $site]
      if {$high < $low} continue
      set x [expr {$origin + round(($cx - $width / 2.0 - $origin) / $site) * $site}]
      set x [expr {min(max($x, $low), $high)}]
      set distance [expr {abs($x + $width / 2.0 - $cx) + $dy}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $y $x $index]
      }
    }
  }
  return $best
}

proc insert_spares {pitch_um {clock_port ""} {flop_reach_um 20}} {
  global spare_prefix spare_group
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
      error "spares: [$block getName] already holds spare cells"
    }
  }
  set masters {}
  foreach {kind name} $spare_group {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    lappend masters $kind $master
  }

  # A flop clock tied low is an unclocked register, which check_setup lists, so the flops go on
  # the clock port's net where one is given.
  set clock ""
  if {$clock_port ne ""} {
    set port [$block findBTerm $clock_port]
    if {$port eq "NULL"} {
      error "spares: no port $clock_port"
    }
    set clock [$port getNet]
  }

  # a group gets its flop only where a register of the design stands near, so that the flop's
  # clock stub stays short; elsewhere the group has none
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      lappend registers [$inst getLocation]
    }
  }
  set reach [expr {round($flop_reach_um * $dbu)}]

  set rows [spare_rows $block]
  set gaps [dict get $rows gaps]
  set height [dict get $rows height]
  set site [dict get $rows site]
  set row_ys [lsort -integer [dict keys $gaps]]

  # tiles of about the pitch, evenly over the core
  set core [$block getCoreArea]
  set columns [expr {max(1, round([$core dx] / ($pitch_um * double($dbu))))}]
  set tiers [expr {max(1, round([$core dy] / ($pitch_um * double($dbu))))}]
  set groups 0
  set flops 0
  set bare 0
  set full {}
  for {set tier 0} {$tier < $tiers} {incr tier} {
    for {set column 0} {$column < $columns} {incr column} {
      set x0 [expr {[$core xMin] + $column * [$core dx] / $columns}]
      set x1 [expr {[$core xMin] + ($column + 1) * [$core dx] / $columns}]
      set y0 [expr {[$core yMin] + $tier * [$core dy] / $tiers}]
      set y1 [expr {[$core yMin] + ($tier + 1) * [$core dy] / $tiers}]
      set tile [list $x0 $y0 $x1 $y1]
      set cy [expr {($y0 + $y1) / 2.0}]

      # rows inside the tile, nearest the centre first; a tile mostly under macros is skipped
      set ys {}
      set row_area 0
      foreach y $row_ys {
        if {$y < $y0 || $y + $height > $y1} continue
        lappend ys [list $y [expr {abs($y + $height / 2.0 - $cy)}]]
        foreach segment [dict get $rows segments $y] {
          lassign $segment start end
          set row_area [expr {$row_area + max(0, min($end, $x1) - max($start, $x0)) * double($height)}]
        }
      }
      if {$row_area < 0.25 * ($x1 - $x0) * double($y1 - $y0)} {
        incr bare
        continue
      }
      set ys [lmap entry [lsort -real -index 1 $ys] {lindex $entry 0}]

      # the whole group or none of it
      set trial $gaps
      set spots {}
      set flop_near 0
      set tile_x [expr {($x0 + $x1) / 2.0}]
      foreach register $registers {
        lassign $register x y
        if {abs($x - $tile_x) + abs($y - $cy) <= $reach} {
          set flop_near 1
          break
        }
      }
      foreach {kind master} $masters {
        if {$kind eq "flop" && !$flop_near} continue
        set width [$master getWidth]
        set spot [spare_spot $trial $ys $tile $width $height $site]
        if {![llength $spot]} {
          set spots {}
          break
        }
        lassign $spot distance y x index
        lassign [lindex [dict get $trial $y] $index] start end origin
        set split {}
        if {$x > $start} {
          lappend split [list $start $x $origin]
        }
        if {$end > $x + $width} {
          lappend split [list [expr {$x + $width}] $end $origin]
        }
        dict set trial $y [lreplace [dict get $trial $y] $index $index {*}$split]
        lappend spots $kind $master $x $y
      }
      if {![llength $spots]} {
        lappend full "$tier,$column"
        continue
      }
      set gaps $trial

      # cells fixed and kept, every input on the group's tie cell, outputs open
      set prefix ${spare_prefix}${tier}_${column}_
      set low [odb::dbNet_create $block ${prefix}low]
      foreach {kind master x y} $spots {
        set inst [odb::dbInst_create $block $master $prefix$kind]
        $inst setOrient [dict get $rows orients $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
          if {$clock ne "" && [$iterm getSigType] eq "CLOCK"} {
            $iterm connect $clock
          } elseif {$kind eq "tie" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
      }
      incr groups
      incr flops $flop_near
    }
  }
  puts [format "spares: %d groups, %d with a flop, on %d x %d tiles of %.1f x %.1f um, %d tiles mostly under macros" \
    $groups $flops $columns $tiers [expr {[$core dx] / double($columns * $dbu)}] [expr {[$core dy] / double($tiers * $dbu)}] $bare]
  if {[llength $full]} {
    puts "spares: no room in tiles (tier,column) [join $full { }]"
  }

  # supplies first, since a dont_touch instance takes no new connection
  global_connect
  foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "spares: [$inst getName] [[$iterm getMTerm] getName] has no supply net"
      }
    }
    $inst setDoNotTouch 1
  }
  foreach net [$block getNets] {
    if {[string match "${spare_prefix}*" [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  report_spares
}

# spare flops stay off the clock tree while it is built, and are hung on the nearest leaf
# afterwards, so that they neither reshape the tree nor load a branch; odb refuses to disconnect a
# pin of a dont_touch instance, so that is lifted meanwhile
proc spare_flops_off_tree {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst] || ![[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "CLOCK"} {
        $inst setDoNotTouch 0
        $iterm disconnect
        $inst setDoNotTouch 1
        lappend flops $iterm
      }
    }
  }
  return $flops
}

# each spare flop goes on the leaf with the nearest sink
proc spare_flops_on_leaves {flops} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y]
      }
    }
    if {$driver eq "" || ![llength $sinks] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lappend leaves [list $net $sinks]
  }
  if {![llength $leaves]} {
    error "spares: no clock leaf to hang the spare flops on"
  }
  set longest 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm $flops {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
      lassign $leaf net sinks
      foreach sink $sinks {
        lassign $sink sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $net]
        }
      }
    }
    lassign $best distance net
    set longest [expr {max($longest, $distance / double($dbu))}]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch 1
  }
  puts [format "spares: %d spare flops hung on the nearest clock leaves, at most %.1f um from a sink" \
    [llength $flops] $longest]
}

# count and area of the spares against the design's own standard cells, taps and fill aside
proc report_spares {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set design_count 0
  set design_area 0.0
  set groups {}
  set by_master [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![is_spare $inst]} {
      incr design_count
      set design_area [expr {$design_area + $area}]
      continue
    }
    regexp "^${::spare_prefix}(\\d+_\\d+)_" [$inst getName] -> group
    dict set groups $group 1
    set name [$master getName]
    if {![dict exists $by_master $name]} {
      dict set by_master $name {0 0.0}
    }
    lassign [dict get $by_master $name] count total
    dict set by_master $name [list [incr count] [expr {$total + $area}]]
  }
  if {![dict size $by_master]} {
    error "spares: no spare cells in [$block getName]"
  }

  set spare_count 0
  set spare_area 0.0
  puts [format "spare cells of %s: %d groups" [$block getName] [dict size $groups]]
  puts [format "%-24s %7s %11s" master count "area (um2)"]
  foreach name [lsort [dict keys $by_master]] {
    lassign [dict get $by_master $name] count area
    puts [format "%-24s %7d %11.2f" $name $count $area]
    incr spare_count $count
    set spare_area [expr {$spare_area + $area}]
  }
  puts [format "%-24s %7d %11.2f" spares $spare_count $spare_area]
  puts [format "%-24s %7d %11.2f" "design cells" $design_count $design_area]
  puts [format "spares: %.2f%% of the design's standard-cell area" [expr {100.0 * $spare_area / $design_area}]]
  return $spare_count
}
