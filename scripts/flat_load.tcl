# settings come from the environment, and one without a default must be set
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flat: $name is not set"
  }
  return $default
}

proc readable {path} {
  if {![file readable $path]} {
    error "flat: can't read $path"
  }
  return $path
}

# every driver with a load must carry parasitics; unconnected outputs have none
proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} {
      incr missing
      if {$missing <= 10} {
        puts "flat: no parasitics on [get_full_name $net]"
      }
    }
  }
  if {$missing} {
    error "flat: $missing loaded nets have no parasitics"
  }
}

# both levels at one corner, with the parasitics of each; returns the bank copies
proc load_flat {corner} {
  set platform [setting PLATFORM_DIR]

  # libraries of the corner, macros of both levels last
  set lib_dir $platform/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    read_liberty [readable $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [readable [lindex [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]]
    }
  }
  read_liberty [readable $lib_dir/fakeram7_256x32.lib]
  read_liberty [readable $lib_dir/fakeram_256x128.lib]

  # both netlists, the bank's as the module behind each copy
  read_verilog [readable [setting FLAT_BANK_NETLIST]]
  read_verilog [readable [setting FLAT_TOP_NETLIST]]
  link_design eca
  set banks [lsort [lmap cell [get_cells -filter "ref_name == eca_bank" *] {get_full_name $cell}]]
  if {[llength $banks] != 4} {
    error "flat: expected 4 bank copies, found [llength $banks]"
  }

  # parasitics, each bank copy from the bank's own extraction
  read_spef [readable [setting FLAT_TOP_SPEF]]
  foreach bank $banks {
    read_spef -path $bank [readable [setting FLAT_BANK_SPEF]]
  }
  check_annotation

  return $banks
}

