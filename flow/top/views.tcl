set build $::env(ECA_BUILD)
set platform $::env(PLATFORM_DIR)
set corner $::env(ECA_CORNER)
set views $::env(ECA_VIEWS)
set_thread_count $::env(THREADS)

# one corner a session, or the fast view takes the slow clock-to-output
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $::env(ECA_BANK_VIEW)

read_db $build/final.odb
set ::clock_tree_built 1

# scan_en is left free, so that the model keeps the arcs of both the capture and the shift paths
read_sdc $::env(ECA_VIEWS_SDC)
unset_case_analysis [get_ports scan_en]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name eca_$corner $views/eca_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/eca.lef
}
