# Picture of the routed top, 800 pixels wide

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -width 800 $::env(IMAGE_FILE)
