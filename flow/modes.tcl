# TIMING MODES
# The first mode keeps the scenes of the corners. Every other mode gets a scene at each corner, so that
# repairs and reports cover it as well.
proc read_modes {} {
  foreach {mode sdc} $::timing_modes {
    read_sdc -mode $mode $sdc
    if {$mode ne [lindex $::timing_modes 0] && ![info exists ::mode_scenes($mode)]} {
      foreach corner $::corners {
        define_scene ${mode}_$corner -mode $mode -liberty $::libs($corner)
        lappend ::mode_scenes($mode) ${mode}_$corner
      }
    }
    set_mode $mode
    set_max_fanout $::max_fanout [current_design]
    if {[info exists ::clock_tree_built]} {
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $::timing_modes 0]
}
