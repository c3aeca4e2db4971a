# PICTURE
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
save_image -width 640 -display_option {Misc/Instances/Names false} $::env(IMAGE)
