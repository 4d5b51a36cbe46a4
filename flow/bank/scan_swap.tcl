source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/../common/scan.tcl
open_stage 5_taps

scan_swap $scan_flops $scan_master $scan_enable
global_connect

# every clock gate takes its test enable from the scan enable
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [$net getName] ne $scan_enable} {
    error "clock gate [$inst getName] has its test enable off $scan_enable"
  }
}

save_stage 6_scan_swap
