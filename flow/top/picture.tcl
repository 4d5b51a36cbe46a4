# placed top without its grid and wires: LEFS, DEF and PNG from the environment
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# cells vanish below a pixel, so the picture is drawn at about 0.25 um a pixel
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PNG)
