# Picture of the routed partition, about 800 pixels high

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set die [[ord::get_db_block] getDieArea]
set width [expr {round(800.0 * [$die dx] / [$die dy])}]
save_image -width $width $::env(IMAGE_FILE)
