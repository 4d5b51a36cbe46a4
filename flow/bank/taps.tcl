source [file dirname [info script]]/load.tcl
open_stage 4_grid

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $ram_halo -halo_width_y $ram_halo
global_connect

save_stage 5_taps
