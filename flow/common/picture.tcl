# PICTURE
# Supply nets are hidden, so that the cells show between the straps.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
save_image -width 640 -display_option {Misc/Instances/Names false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
