# PNG of a layout: LEFS, DEF, PNG and optionally WIDTH from the environment
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set width 640
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M3 M4} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width $width $::env(PNG)
