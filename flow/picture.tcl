set level $::env(LEVEL)
source flow/settings/$level.tcl

read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
read_def $build/3_place.def
save_image -resolution $picture_resolution $build/3_place.png
