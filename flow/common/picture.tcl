# PNG of a layout: LEFS, DEF, PNG and optionally WIDTH from the environment
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set width 480
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}
save_image -width $width $::env(PNG)
