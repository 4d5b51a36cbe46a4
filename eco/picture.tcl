# the patched region with the touched nets highlighted: LEFS, DEF, NETS, AREA (um) and PNG from the
# environment
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

foreach name $::env(NETS) {
  select -type Net -name $name -highlight 0
}
# other nets hidden, so that the highlight reads
save_image -area $::env(AREA) -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option [list "Instances/Physical/Fill cell" false] $::env(PNG)
