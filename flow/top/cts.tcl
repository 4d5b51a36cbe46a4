source flow/top/load.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
open_stage 3_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set clock_net [[$block findBTerm clk] getNet]

proc master {name} {
  [ord::get_db] findMaster $name
}

# each new net gets a suffix, as a net named like its buffer breaks the netlist
proc clock_buffer {cell name x y input} {
  set inst [odb::dbInst_create $::block [master $cell] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  [$inst findITerm A] connect $input
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_of {inst} {
  [$inst findITerm Y] getNet
}

# sinks off the port net
# The coefficient rams stay off the tree and are hung on it afterwards, and the banks get
# branches of their own.
set spare_flops [spare_flops_off_tree]
set rams {}
set banks {}
set sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  switch -- [[$inst getMaster] getName] {
    fakeram7_256x32 { lappend rams $inst }
    eca_bank { lappend banks $inst }
    default { lappend sinks $iterm }
  }
  $iterm disconnect
}

# trunk
# It runs north on the spine axis from the port to the die centre, one buffer every 58 um.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_x [expr {([$port_box xMin] + [$port_box xMax]) / 2 - [[master BUFx16f_ASAP7_75t_L] getWidth] / 2}]
set step [expr {round(58.0 * $dbu)}]
set feed $clock_net
set stage 0
for {set y [expr {round(2.0 * $dbu)}]} {$y < $centre_y - $step / 2} {incr y $step} {
  set feed [output_of [clock_buffer BUFx16f_ASAP7_75t_L clock_trunk_$stage $trunk_x $y $feed]]
  incr stage
}
set centre [output_of [clock_buffer BUFx16f_ASAP7_75t_L clock_centre $trunk_x $centre_y $feed]]

# bank branches
# A buffer beside the centre drives the wire to a buffer next to the bank's clock pin.
foreach inst $banks {
  regexp {u_bank(\d)} [$inst getName] -> bank
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set west [expr {$pin_x < $centre_x}]
  set near_x [expr {$centre_x + ($west ? -3 : 3) * $dbu}]
  set near_y [expr {$centre_y + ($pin_y > $centre_y ? 2 : -2) * $dbu}]
  set near [clock_buffer BUFx12_ASAP7_75t_L clock_bank${bank}_near $near_x $near_y $centre]
  set width [[master BUFx12_ASAP7_75t_L] getWidth]
  set end_x [expr {$west ? $pin_x + $dbu : $pin_x - $dbu - $width}]
  set end [clock_buffer BUFx12_ASAP7_75t_L clock_bank${bank}_end $end_x $pin_y [output_of $near]]
  $pin connect [output_of $end]
}

# register tree root
set root [clock_buffer BUFx16f_ASAP7_75t_L clock_core $centre_x [expr {$centre_y - 2 * $dbu}] $centre]
foreach iterm $sinks {
  $iterm connect [output_of $root]
}
global_connect
detailed_placement

# register trees of clk and pclk
# The hand-built buffers are held, so that the tree builder starts below clock_core and keeps the
# trunk and the bank branches as they stand.
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|centre|bank)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[output_of $inst] getName]]
  }
}
set_dont_touch [get_nets clk]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -max_slew 55 -max_skew 25 -apply_ndr half
spare_flops_on_leaves $spare_flops
estimate_parasitics -placement
report_clock_spread "tree" SS

# core scan chains by clock leaf; the apb chain and the banks' chains stay as stitched
set core_flops {}
set firsts {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [scan_clock_root [$inst findITerm CLK]] ne "clk"} continue
  lappend core_flops $inst
  if {[regexp {(^|[./])stage1($|[^0-9A-Za-z_])} [$inst getName]]} {
    lappend firsts [$inst getName]
  }
}
set core_chains [scan_stitch_by_leaf $core_flops 8 scan_in scan_out $firsts 5.4]
set chain_file [open $build/scan_chains.txt r]
set kept [lrange [split [string trim [read $chain_file]] \n] [llength $core_chains] end]
close $chain_file
set chain_file [open $build/scan_chains.txt w]
set chain 0
foreach members $core_chains {
  puts $chain_file "$chain [llength $members] [join [lmap inst $members {$inst getName}]]"
  incr chain
}
puts $chain_file [join $kept \n]
close $chain_file

# ram branches
# Each ram is clocked through a tap beside the driver of an ungated tree net that feeds buffers
# alone, and a buffer beside its clock pin. The wire to the ram then loads no leaf: hung on a leaf
# net, it delayed that leaf's flops by some 50 ps at SS. The net and both sizes are chosen so that
# the ram comes closest to the flops' mean arrival at SS, and no two rams share a net.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc flop_mean {scene} {
  mean_of [dict get [clock_groups $scene] flop]
}

proc pin_arrival {name} {
  estimate_parasitics -placement
  clock_arrival [get_pins $name] SS
}

# a ram is hung only on a branch that reaches the clock port through buffers alone, never
# behind a clock gate, which would stop the ram's clock with the gate's enable
proc ungated {net} {
  global clock_net
  while {$net ne "NULL"} {
    if {$net eq $clock_net} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc feeds_buffers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set target [flop_mean SS]
set ram_width [[master BUFx16f_ASAP7_75t_L] getWidth]
set tap_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set ram_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# ungated tree nets of buffers alone and where their drivers stand
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || $net eq $clock_net || [$net isDoNotTouch]} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  if {![feeds_buffers $net] || ![ungated $net]} continue
  lassign [[$driver findITerm Y] getAvgXY] found x y
  lappend tree_nets [list $net $x $y]
}
if {[llength $tree_nets] == 0} {
  error "cts: no ungated tree net of clk that feeds buffers alone"
}

set used_nets {}
foreach inst $rams {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set ram_pin [get_full_name [get_cells [$inst getName]]]/clk
  set west [expr {[$inst getOrient] eq "MY"}]
  set x [expr {$west ? $pin_x + $dbu : $pin_x - $dbu - $ram_width}]

  # the sixteen nearest free tree nets, so that no wire to the ram is long
  set candidates {}
  foreach entry $tree_nets {
    lassign $entry net net_x net_y
    if {[$net getName] in $used_nets} continue
    lappend candidates [list [expr {abs($net_x - $pin_x) + abs($net_y - $pin_y)}] $net $net_x $net_y]
  }
  set candidates [lrange [lsort -real -index 0 $candidates] 0 15]

  lassign [lindex $candidates 0] distance feed tap_x tap_y
  set tap [clock_buffer BUFx8_ASAP7_75t_L clock_ram_tap_[$inst getId] $tap_x $tap_y $feed]
  set buffer [clock_buffer BUFx8_ASAP7_75t_L clock_ram_[$inst getId] $x $pin_y [output_of $tap]]
  $pin connect [output_of $buffer]
  # the three nets nearest the mean with middle sizes, then every size on those
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate distance feed tap_x tap_y
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $feed
    $tap setLocation [expr {round($tap_x)}] [expr {round($tap_y)}]
    lappend ranked [list [expr {abs([pin_arrival $ram_pin] - $target)}] $candidate]
  }
  set candidates [lmap entry [lrange [lsort -real -index 0 $ranked] 0 2] {lindex $entry 1}]
  set choice ""
  foreach candidate $candidates {
    lassign $candidate distance feed tap_x tap_y
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $feed
    $tap setLocation [expr {round($tap_x)}] [expr {round($tap_y)}]
    foreach tap_size $tap_sizes {
      $tap swapMaster [master $tap_size]
      foreach size $ram_sizes {
        $buffer swapMaster [master $size]
        set gap [expr {abs([pin_arrival $ram_pin] - $target)}]
        if {$choice eq "" || $gap < [lindex $choice 3]} {
          set choice [list $candidate $tap_size $size $gap]
        }
      }
    }
  }
  lassign $choice candidate tap_size size gap
  lassign $candidate distance feed tap_x tap_y
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect $feed
  $tap setLocation [expr {round($tap_x)}] [expr {round($tap_y)}]
  $tap swapMaster [master $tap_size]
  $buffer swapMaster [master $size]
  lappend used_nets [$feed getName]
  puts [format "cts: %s on %s through %s and %s, %.1f ps off the flop mean, tap %.1f um away" [$inst getName] \
    [$feed getName] $tap_size $size $gap [expr {$distance / double($dbu)}]]
}
global_connect
detailed_placement

# bank branch sizes
# The bank's own insertion is added to its pin, and each branch's buffers are sized so that its
# bank's mean comes closest to the flops' mean at SS.
proc bank_gap {bank target} {
  estimate_parasitics -placement
  set time [clock_arrival [get_pins [get_full_name [get_cells [$bank getName]]]/clk] SS]
  expr {$time + $::bank_insertion(SS) - $target}
}
set sizes {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set target [flop_mean SS]
foreach bank $banks {
  regexp {u_bank(\d)} [$bank getName] -> index
  set near [$block findInst clock_bank${index}_near]
  set end [$block findInst clock_bank${index}_end]
  $near setDoNotTouch 0
  $end setDoNotTouch 0
  set best ""
  foreach near_size $sizes {
    foreach end_size $sizes {
      $near swapMaster [master $near_size]
      $end swapMaster [master $end_size]
      set gap [bank_gap $bank $target]
      if {$best eq "" || abs($gap) < abs([lindex $best 2])} {
        set best [list $near_size $end_size $gap]
      }
    }
  }
  lassign $best near_size end_size gap
  $near swapMaster [master $near_size]
  $end swapMaster [master $end_size]
  $near setDoNotTouch 1
  $end setDoNotTouch 1
  puts [format "cts: %s through %s and %s, %.1f ps from the flop mean" [$bank getName] $near_size $end_size $gap]
}
detailed_placement
estimate_parasitics -placement
report_clock_spread "branches" SS
report_clock_spread "branches" FF

# port budgets move to the mean clock arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# tree database for hold reports before repair
write_db $build/4_1_tree.odb

# Setup repair at a 30 ps margin removed the buffer behind presetn, so each input port's net is
# kept as the placement left it and every port keeps its buffer.
set_dont_touch [get_nets -of_objects [all_inputs]]

# setup at SS, hold at both corners with room for the ram inputs; no cell moves, which would
# shift clock buffers too
# Most hold buffers go on the rx data inputs, whose budgets count from the reference register's
# early arrival while the skid registers are timed late, so the derates over the whole insertion
# (about 40 ps at SS) fall on a path of one input buffer. They stay: clocking the skid registers
# earlier from higher in the tree moved the misses onto their short paths into the stage registers.
repair_timing -setup -setup_margin 30 -skip_cell_moves
repair_timing -hold -hold_margin 10 -skip_cell_moves
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_spread "cts" SS
report_clock_spread "cts" FF
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $build/4_cts.timing.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $build/4_cts.timing.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 4_cts
