set level $::env(LEVEL)
source flow/settings/$level.tcl
set corners [list $::env(CORNER)]
source flow/corners.tcl
read_db $build/3_place.odb
read_sdc $build/views.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# TIMING VIEW
write_timing_model -corner $::env(CORNER) -library_name ${level}_$::env(CORNER) $build/${level}_$::env(CORNER).lib

# PHYSICAL VIEW
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
