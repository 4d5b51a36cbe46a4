# gatesyn tools/synth.tcl -top T -out NETLIST -sdc SDC [-lib MACRO.lib].. [-blackbox M].. FILES..
set top ""
set out ""
set sdc ""
set macro_libs {}
set boxes {}
set files {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  switch -- $word {
    -top { set top [lindex $argv [incr i]] }
    -out { set out [lindex $argv [incr i]] }
    -sdc { set sdc [lindex $argv [incr i]] }
    -lib { lappend macro_libs [lindex $argv [incr i]] }
    -blackbox { lappend boxes [lindex $argv [incr i]] }
    default { lappend files $word }
  }
}
if {$top eq "" || $out eq "" || ![llength $files]} {
  error "usage: gatesyn tools/synth.tcl -top T -out NETLIST -sdc SDC \[-lib L\].. \[-blackbox M\].. FILES.."
}

set_thread_count 4

# slow corner, LVT first so that flops and clock cells come from it, macros last
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

# DFFHQx4 has no scan twin, so flops map to DFFHQNx1 for the SDFHx1 swap
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

set box_options {}
foreach box $boxes {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$files
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design $top

# instantiated clock gates stay, also those that are always on
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

if {$sdc ne ""} {
  read_sdc -read_dir /opt/signoff $sdc
}
synthesize
write_netlist $out
report_cell_usage > [file rootname $out].cells.rpt
report_design_area > [file rootname $out].area.rpt
report_checks -path_count 5 > [file rootname $out].timing.rpt
