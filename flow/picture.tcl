set level $::env(LEVEL)
source flow/settings/$level.tcl

read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
read_def $build/$stage.def

# The supply grid covers the cells at this scale, so it is left out of the picture.
save_image -resolution $picture_resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/$stage.png
