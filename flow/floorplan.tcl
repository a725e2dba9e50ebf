set level $::env(LEVEL)
source flow/settings/$level.tcl
source flow/corners.tcl

# NETLIST
read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
read_verilog $build/synth.v
link_design $level
read_sdc $build/synth.sdc
set_dont_use $dont_use

# DIE AND ROWS
initialize_floorplan -site $site -die_area $die -core_area $core
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $cell_x_pitch -y_offset 0 -y_pitch $cell_y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# QUERIES
proc find_instance {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one instance of $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# MACROS, PINS AND PADS
source flow/floorplan/$level.tcl

# ROWS AROUND MACROS
cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

report_design_area > $reports/1_floorplan_area.txt
write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
