# PNG of a layout: LEFS, DEF, PNG and optionally WIDTH and HIDE (display controls) from the environment
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set width 480
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}
set options {}
if {[info exists ::env(HIDE)]} {
  foreach control [split $::env(HIDE) ,] {
    lappend options -display_option [list $control false]
  }
}
save_image -width $width {*}$options $::env(PNG)
