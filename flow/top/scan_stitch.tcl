# scan chains by location
# scan_in/scan_out[7:0] are the core chains in clk, [8] the APB chain in pclk, and [9+8b+k]
# passes through chain k of bank b.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(5.4 * $dbu)}]
set core_chains 8
set apb_chain 8

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_q_[[$iterm getInst] getId]"]
    $iterm connect $net
  }
  return $net
}

# A first synchronizer stage never ends a chain, since its output may still be settling.
proc first_stage {inst} {
  regexp {(^|[./])stage1($|[^0-9A-Za-z_])} [$inst getName]
}

# flops by clock, in a serpentine over bands of 5.4 um
set by_clock {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [scan_clock_root [$inst findITerm CLK]]
  if {![dict exists $by_clock $root]} {
    error "scan flop [$inst getName] is clocked from '$root'"
  }
  set box [$inst getBBox]
  set row [expr {([$box yMin] + [$box yMax]) / 2 / $band}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  dict lappend by_clock $root [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
foreach root {clk pclk} {
  dict set by_clock $root [lmap key [lsort -command scan_key_compare [dict get $by_clock $root]] {lindex $key 2}]
}

set chain_file [open $build/scan_chains.txt w]
proc stitch {chain members} {
  while {[first_stage [lindex $members end]]} {
    set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
  }
  set previous [port_net $::block "scan_in\[$chain\]"]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN]]
  }
  scan_drive_port $::block "scan_out\[$chain\]" $previous
  puts $::chain_file "$chain [llength $members] [join [lmap inst $members {$inst getName}]]"
}

set core [dict get $by_clock clk]
set count [llength $core]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  stitch $chain [lrange $core [expr {$chain * $count / $core_chains}] [expr {($chain + 1) * $count / $core_chains - 1}]]
}
stitch $apb_chain [dict get $by_clock pclk]

# bank chains
foreach inst [instances_of eca_bank] {
  regexp {u_bank(\d)} [$inst getName] -> bank
  for {set k 0} {$k < 8} {incr k} {
    set chain [expr {9 + 8 * $bank + $k}]
    set input [$inst findITerm "scan_in\[$k\]"]
    set tie [$input getNet]
    $input disconnect
    $input connect [port_net $block "scan_in\[$chain\]"]
    scan_drop_unused_tie $tie
    scan_drive_port $block "scan_out\[$chain\]" [output_net [$inst findITerm "scan_out\[$k\]"]]
    puts $chain_file "$chain bank [$inst getName] $k"
  }
}
close $chain_file
puts "scan: [llength $core] core flops in $core_chains chains, [llength [dict get $by_clock pclk]] in the apb chain"
