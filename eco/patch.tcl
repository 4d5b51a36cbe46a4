source flow/top/load.tcl
set ::clock_tree_built 1

set eco_build $::env(ECO_BUILD)
source $::env(ECO_NETS)
read_db $::env(ECO_BASE_DB)
read_constraints
set block [ord::get_db_block]
set extraction [list -ext_model_file $platform/rcx_patterns.rules]

proc um {value} {
  return [expr {$value / 1000.0}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the pins of a net other than the given instance's, as points
proc net_points {net {skip ""}} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] eq $skip || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lappend points [center $inst]
  }
  return $points
}

proc nearest_point {points point} {
  set best {}
  foreach candidate $points {
    if {$best eq "" || [distance $candidate $point] < [distance $best $point]} {
      set best $candidate
    }
  }
  return $best
}

# slack of the base
extract_parasitics -for_timing {*}$extraction
set slack_before [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
set old_net [$block findNet $eco_old]
set sink_inst [$block findInst [lindex $eco_sink 0]]
if {$old_net eq "NULL" || $sink_inst eq "NULL"} {
  error "patch: base lacks $eco_old or [lindex $eco_sink 0]"
}
report_checks -path_delay max -through [get_pins [join $eco_sink /]] -format full_clock_expanded -digits 1 > $eco_build/base.timing.rpt
report_checks -path_delay min -through [get_pins [join $eco_sink /]] -format full_clock_expanded -digits 1 >> $eco_build/base.timing.rpt

# logic that changes: drivers and loads of the nets the gates take, and the output buffer
set logic {}
foreach role {upper_zero not_id stripe} {
  set net [$block findNet [lindex $eco_candidates($role) 0]]
  lappend logic {*}[net_points $net]
}
lappend logic [center $sink_inst]
set logic_x 0
set logic_y 0
foreach point $logic {
  set logic_x [expr {$logic_x + [lindex $point 0]}]
  set logic_y [expr {$logic_y + [lindex $point 1]}]
}
set logic_center [list [expr {$logic_x / [llength $logic]}] [expr {$logic_y / [llength $logic]}]]

# spare groups with both NAND2 and the AO22 unused, nearest first
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\d+)_tie$} [$inst getName] -> column row]} {
    set group spare_${column}_${row}
    set free 1
    foreach part {nand0 nand1 ao} {
      set cell [$block findInst ${group}_$part]
      if {$cell eq "NULL"} {
        set free 0
        continue
      }
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getNet] getName] ne "${group}_low"} {
          set free 0
        }
      }
    }
    if {$free} {
      lappend groups [list [distance [center $inst] $logic_center] $group]
    }
  }
}
if {$groups eq ""} {
  error "patch: no spare group is free"
}
set chosen [lindex [lsort -integer -index 0 $groups] 0 1]
set tie_net [$block findNet ${chosen}_low]
puts [format "patch: logic centre (%.2f, %.2f) um, spare group %s at %.2f um" \
  [um [lindex $logic_center 0]] [um [lindex $logic_center 1]] $chosen [um [lindex [lsort -integer -index 0 $groups] 0 0]]]

# of nets with the same function, take the one nearest to the group
set group_center [center [$block findInst ${chosen}_ao]]
foreach role {upper_zero not_id stripe write} {
  set best ""
  foreach name $eco_candidates($role) {
    set net [$block findNet $name]
    set span [distance [nearest_point [net_points $net] $group_center] $group_center]
    if {$best eq "" || $span < [lindex $best 0]} {
      set best [list $span $net]
    }
  }
  set use($role) [lindex $best 1]
  puts [format "patch: %s from net %s" $role [$use($role) getName]]
}

# the new gates, on the spares' own pins
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# the router keeps every other net only within the base's layer range, so the touched nets are
# held to fewer layers by their global routes alone
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -start_incremental
set touched [list $tie_net $old_net $use(upper_zero) $use(not_id) $use(stripe) $use(write)]
foreach part {nand0 nand1 ao} {
  set gate($part) [$block findInst ${chosen}_$part]
  $gate($part) setDoNotTouch 0
}
$tie_net setDoNotTouch 0
set term_net [odb::dbNet_create $block eco_read_only_term]
set read_only_net [odb::dbNet_create $block eco_read_only]
set error_net [odb::dbNet_create $block eco_pslverr]
lappend touched $term_net $read_only_net $error_net

rewire $gate(nand0) A $use(upper_zero)
rewire $gate(nand0) B $use(stripe)
rewire $gate(nand0) Y $term_net
rewire $gate(nand1) A $use(not_id)
rewire $gate(nand1) B $term_net
rewire $gate(nand1) Y $read_only_net
rewire $gate(ao) A1 $use(write)
rewire $gate(ao) A2 $read_only_net
rewire $gate(ao) B1 $old_net
rewire $gate(ao) B2 $old_net
rewire $gate(ao) Y $error_net
rewire $sink_inst [lindex $eco_sink 1] $error_net

foreach part {nand0 nand1 ao} {
  $gate($part) setDoNotTouch 1
}
$tie_net setDoNotTouch 1

# nets that lost a pin lose their wires, and the router connects the new pins of the others
foreach net [list $tie_net $old_net] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $eco_build/patch_congestion.rpt
detailed_route -output_drc $eco_build/patch_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_wiring

# slack after, and the patched path
extract_parasitics -for_timing {*}$extraction
set slack_after [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
report_checks -path_delay max -through [get_nets eco_pslverr] -format full_clock_expanded -digits 1 > $eco_build/patch.timing.rpt
report_checks -path_delay min -through [get_nets eco_pslverr] -format full_clock_expanded -digits 1 >> $eco_build/patch.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# record of the patch
set record [open $eco_build/patch.rpt w]
puts $record "spare group $chosen"
foreach part {nand0 nand1 ao} {
  set pins {}
  foreach iterm [$gate($part) getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set near [nearest_point [net_points $net [$gate($part) getName]] [center $gate($part)]]
    lappend pins [format "%s %s %.2f" [[$iterm getMTerm] getName] [$net getName] [um [distance $near [center $gate($part)]]]]
  }
  puts $record "spare [$gate($part) getName] [[$gate($part) getMaster] getName], nearest other pin of each net (um): [join $pins {, }]"
}
foreach role {upper_zero not_id stripe write} {
  puts $record "net $role [$use($role) getName]"
}
puts $record "net old [$old_net getName]"
puts $record "nets_touched [llength $touched]: [lmap net $touched {$net getName}]"
set left 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]]} {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![$iterm isClocked] && ![string match spare_*_low [[$iterm getNet] getName]]} {
        set used 1
      }
    }
    if {!$used} {
      incr left
    }
  }
}
puts $record "spares_left $left"
puts $record [format "setup_before %s hold_before %s" [sta::format_time [lindex $slack_before 0] 1] [sta::format_time [lindex $slack_before 1] 1]]
puts $record [format "setup_after %s hold_after %s" [sta::format_time [lindex $slack_after 0] 1] [sta::format_time [lindex $slack_after 1] 1]]
close $record
puts [exec cat $eco_build/patch.rpt]

write_db $eco_build/final.odb
write_def $eco_build/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $eco_build/final.v
