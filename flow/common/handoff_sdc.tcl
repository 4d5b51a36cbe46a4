# constraints of a routed level with the mode fixed and the clock reference resolved, so that
# the written SDC needs neither the environment nor the sign-off's procedures
set platform $::env(PLATFORM_DIR)
set_thread_count 4

set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

read_db $::env(DB)
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(OUT)
