set level $::env(LEVEL)
source flow/settings/$level.tcl

read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
read_def $build/final.def

# FIX NETS AND CELLS
# The picture is centred on the cluster that gives the fix most of its spares, 300 um across at 0.25 um per
# pixel, with the fix's nets highlighted.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set used {}
foreach line [split [string trim [read [open $build/eco_spares.txt]]] "\n"] {
  dict lappend used [lindex $line 3] [lindex $line 0]
}
set cluster ""
set most 0
dict for {name cells} $used {
  if {[llength $cells] > $most} {
    set cluster $name
    set most [llength $cells]
  }
}
set x 0
set y 0
foreach name [dict get $used $cluster] {
  set box [[$block findInst $name] getBBox]
  set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set x [expr {$x / $most}]
set y [expr {$y / $most}]
foreach name [split [string trim [read [open $build/eco_nets.txt]]] "\n"] {
  select -type Net -name $name -highlight 0
}
set area [list [expr {$x - 150}] [expr {$y - 150}] [expr {$x + 150}] [expr {$y + 150}]]
puts "fix neighbourhood: cluster $cluster with $most spares, area $area um"
save_image -area $area -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $build/fix_neighbourhood.png
