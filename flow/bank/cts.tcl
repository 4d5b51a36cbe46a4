set corners {SS FF}
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clocks.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/../common/spares.tcl
open_stage 10_placed

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock wires are estimated on M5, the platform's value is the thin layers'
proc clock_wires {} {
  set_wire_rc -clock -layer M5
}
clock_wires

# ram clock pins stay off the tree and are hung on it afterwards, beside the flops that shared their net
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $ram_master} continue
  set pin [$inst findITerm clk]
  set flops {}
  foreach iterm [[$pin getNet] getITerms] {
    if {[string match $scan_family [[[$iterm getInst] getMaster] getName]]} {
      lappend flops $iterm
    }
  }
  lappend rams $inst $flops
  $pin disconnect
}

set spare_flops [spare_flops_off_tree]

# register tree
# BUFx16f only at the root: a leaf of that size drew more current through one via stack of the
# rails than the bank's share of static drop allows
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -max_slew 55 -max_skew 25 -apply_ndr half
spare_flops_on_leaves $spare_flops
estimate_parasitics -placement
report_clock_spread "tree SS" SS

# scan chains by clock leaf
set scan_insts {}
foreach inst [$block getInsts] {
  if {[string match $scan_family [[$inst getMaster] getName]]} {
    lappend scan_insts $inst
  }
}
scan_stitch_by_leaf $scan_insts $scan_chains $scan_in_port $scan_out_port \
  [scan_first_stages $block $scan_family $sync_ports]

# ram branches
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc nearest_pin {net x y} {
  set best {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $pin_x $pin_y]
    }
  }
  return $best
}

proc ram_clock_gap {inst target} {
  estimate_parasitics -placement
  with_output_to_variable text {report_arrival -scene SS [get_pins [$inst getName]/clk]}
  regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  expr {abs(($early + $late) / 2.0 - $target)}
}

# a net never takes its buffer's name, which the netlist would refuse
proc ram_buffer {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# flops whose outputs reach a net through a few gates
proc driver_flops {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match $::scan_family [[$inst getMaster] getName]]} {
      lappend found $inst
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[driver_flops [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# The write data reaches a ram from its accumulate registers through one inverter, about 58 ps at
# FF against the ram's 50 ps hold time and 10 ps of uncertainty, so each ram's clock aims ahead of
# the mean arrival at those registers by ram_clock_lead instead of at the mean of every flop.
proc writer_target {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[string match wd_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      foreach flop [driver_flops [$iterm getNet] 3] {
        lappend pins [get_full_name [get_pins [$flop getName]/CLK]]
      }
    }
  }
  set arrivals [clock_arrivals SS]
  set times [lmap pin [lsort -unique $pins] {dict get $arrivals $pin}]
  if {![llength $times]} {
    return [expr {[mean_of [dict values $arrivals]] - $::ram_clock_lead}]
  }
  expr {[mean_of $times] - $::ram_clock_lead}
}

# each ram gets a leaf buffer of its own beside its clock pin, fed by a buffer that stands beside the
# tree net it taps, so the long wire loads neither; the tap climbs from the nearest flop leaf until the
# ram comes closest to its target at SS
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set feed_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set hung {}
foreach {inst flops} $rams {
  set target [writer_target $inst]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set leaf ""
  set best 1e18
  foreach flop $flops {
    lassign [nearest_pin [$flop getNet] $pin_x $pin_y] distance
    if {$distance < $best} {
      set best $distance
      set leaf [$flop getNet]
    }
  }

  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set x [expr {$pin_x + $side * round(3.0 * $dbu) - ($side < 0 ? [$leaf_master getWidth] : 0)}]
  set leaf_buffer [ram_buffer $block $leaf_master "ram_clock_leaf_[$inst getId]" $x [expr {$pin_y - round(3.0 * $dbu)}]]
  $pin connect [[$leaf_buffer findITerm Y] getNet]
  set feed_buffer [ram_buffer $block $feed_master "ram_clock_feed_[$inst getId]" 0 0]
  [$leaf_buffer findITerm A] connect [[$feed_buffer findITerm Y] getNet]

  set feed [[[driver_of $leaf] findITerm A] getNet]
  set choice ""
  while {1} {
    lassign [nearest_pin $feed $pin_x $pin_y] distance x y
    $feed_buffer setLocation [expr {round($x)}] [expr {round($y)}]
    [$feed_buffer findITerm A] connect $feed
    set gap [ram_clock_gap $inst $target]
    [$feed_buffer findITerm A] disconnect
    if {$choice ne "" && $gap >= [lindex $choice 1]} break
    set choice [list $feed $gap $x $y]
    set upper [driver_of $feed]
    if {$upper eq "" || [$upper findITerm A] eq "NULL" || [[$upper findITerm A] getNet] eq "NULL"} break
    set feed [[$upper findITerm A] getNet]
  }
  lassign $choice feed gap x y
  $feed_buffer setLocation [expr {round($x)}] [expr {round($y)}]
  [$feed_buffer findITerm A] connect $feed
  lappend hung $inst $feed_buffer $leaf_buffer
  puts [format "cts: %s on %s, %.1f ps off its target" [$inst getName] [$feed getName] $gap]
}

# buffer sizes trim what is left, against the target once every ram hangs
set feed_sizes {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set leaf_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
foreach {inst feed_buffer leaf_buffer} $hung {
  set target [writer_target $inst]
  set best ""
  foreach feed_size $feed_sizes {
    $feed_buffer swapMaster [[ord::get_db] findMaster $feed_size]
    foreach leaf_size $leaf_sizes {
      $leaf_buffer swapMaster [[ord::get_db] findMaster $leaf_size]
      set gap [ram_clock_gap $inst $target]
      if {$best eq "" || $gap < [lindex $best 2]} {
        set best [list $feed_size $leaf_size $gap]
      }
    }
  }
  lassign $best feed_size leaf_size gap
  $feed_buffer swapMaster [[ord::get_db] findMaster $feed_size]
  $leaf_buffer swapMaster [[ord::get_db] findMaster $leaf_size]
  puts [format "cts: %s through %s and %s, %.1f ps off its target" [$inst getName] $feed_size $leaf_size $gap]
}

global_connect
detailed_placement
estimate_parasitics -placement
report_clock_spread "rams hung SS" SS

# port budgets move to the mean clock arrival
set ::clock_tree_built 1
read_constraints
clock_wires
estimate_parasitics -placement

# tree database for hold reports before repair
write_db $build/11_1_tree.odb

# setup at SS, hold at both corners with 10 ps for what routing changes; no cell moves, which would
# shift clock buffers too
repair_timing -setup -setup_margin 40 -skip_pin_swap -skip_cell_moves
repair_timing -hold -hold_margin 10 -skip_pin_swap -skip_cell_moves
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_spread "cts SS" SS
report_clock_spread "cts FF" FF
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 11_cts
