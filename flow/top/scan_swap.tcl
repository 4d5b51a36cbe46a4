source flow/top/setup.tcl
source flow/common/scan.tcl
read_db $build/1_floorplan.odb
read_sdc constraints/eca.sdc

# scan flops
set block [ord::get_db_block]
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {![string match DFFHQN* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend others "[$inst getName] ([$master getName])"
  }
}
if {[llength $others]} {
  error "registers without a scan twin: [join $others {, }]"
}
scan_swap {DFFHQN*} SDFHx1_ASAP7_75t_R scan_en
global_connect

write_db $build/2_scan.odb
