# PICTURE
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
save_image -width 800 $::env(IMAGE)
