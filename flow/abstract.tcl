set level $::env(LEVEL)
source flow/settings/$level.tcl
set corners [list $::env(CORNER)]
source flow/corners.tcl
set stage $::env(VIEW_STAGE)
read_db $build/$stage.odb
source $platform/setRC.tcl

# A routed block is timed on its extracted wires and its built clock tree, a placed one on estimates.
if {$stage eq "final"} {
  set ::clock_tree_built 1
  read_sdc $build/views.sdc
  set_propagated_clock [all_clocks]
  # The finish stage's extraction, scaled to this corner where it has a scale, as the block is signed off.
  set spef $build/final_$::env(CORNER).spef
  if {![file exists $spef]} {
    set spef $build/final.spef
  }
  read_spef $spef
} else {
  read_sdc $build/views.sdc
  estimate_parasitics -placement
}

# TIMING VIEW
write_timing_model -corner $::env(CORNER) -library_name ${level}_$::env(CORNER) $build/${level}_$::env(CORNER).lib

# PHYSICAL VIEW
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
