set platform $::env(PLATFORM_DIR)
set build $::env(BANK_BUILD)
source [file dirname [info script]]/settings.tcl
set_thread_count 4

# views, slow corner unless named; a stage that sets corners first gets each of them
set corner SS
if {[info exists ::env(BANK_CORNER)]} {
  set corner $::env(BANK_CORNER)
}
if {![info exists corners]} {
  set corners [list $corner]
}
set scope {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach view $corners {
  if {[llength $corners] > 1} {
    set scope [list -corner $view]
  }
  foreach vt {LVT RVT SLVT} {
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${view}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$scope [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${view}_nldm_*.lib.gz]] 0]
    }
  }
  read_liberty {*}$scope $platform/lib/NLDM/$ram_master.lib
}

proc read_views {} {
  global platform ram_master
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/$ram_master.lef
}

proc read_constraints {} {
  global platform
  read_sdc $::env(BANK_SDC)
  # scan_en stays free in layout, so the enable gets a timed tree and shift paths get hold repair
  unset_case_analysis [get_ports scan_en]
  source $platform/setRC.tcl
  set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}
}

proc open_stage {name} {
  global build
  read_db $build/$name.odb
  read_constraints
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}
