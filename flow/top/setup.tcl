set build $::env(ECA_BUILD)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# abstracts, for a stage that starts from the netlist
proc read_abstracts {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::platform/lef/fakeram7_256x32.lef
  read_lef $::env(BANK_LEF)
}

# timing views at the slow corner, macros last
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $::env(BANK_LIB)

# cells that repair may not use
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}

# queries by master
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc wire_values {} {
  source $::platform/setRC.tcl
  # M8 and M9 carry only the mesh, but the grid's drop analysis needs their resistance
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
}
