source flow/settings/patina_x4.tcl

# The metal fix of release 1.3 is built in a folder of its own from the base's routed top, and is timed in the
# base's modes.
set base_level patina_x4
set base $build_root/$base_level
set timing_modes [list func $build/synth.sdc shift constraints/${base_level}_shift.sdc]
