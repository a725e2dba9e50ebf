set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(GATE_BUILD)
set views $::env(VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)
set reports $::env(GATE_REPORTS)
set constraints $::env(GATE_CONSTRAINTS)
set top $::env(GATE_TOP)
set lane $::env(GATE_LANE)

# LIBRARIES
# The lanes are read as netlists here, so their own timing views are not loaded.
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set stdcell_corner(slow) slow_1p08V_125C
set stdcell_corner(fast) fast_1p32V_m40C
set io_corner(slow) slow_1p08V_3p0V_125C
set io_corner(fast) fast_1p32V_3p6V_m40C
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
read_lef $views/temp_sensor.lef
foreach sram $srams {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}

# The standard cells are timed by the platform's copy of their Liberty, as in the layout flow and sign-off.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$stdcell_corner($corner).lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$io_corner($corner).lib
read_liberty $views/temp_sensor_$corner.lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib
}

# NETLISTS
read_verilog $build/$lane/final.v
read_verilog $build/$top/final.v
# The lanes stay hierarchical, so that each one's parasitics can be read under its instance name.
link_design -hier $top

# CONSTRAINTS AND PARASITICS
# With the sign-off runs' folders given, each corner reads that run's own extraction of each level. Else
# each corner reads the layout flow's extraction scaled to that corner.
# The divider clocks and the burst gate's data checks exist only once the tree is built.
set ::clock_tree_built 1
read_sdc $constraints/${top}_$mode.sdc
set_propagated_clock [all_clocks]
set spef_corner(slow) slow_1p08V_125C
set spef_corner(fast) fast_1p32V_m40C
if {$::env(GATE_SPEF_TOP) ne ""} {
  set top_spef $::env(GATE_SPEF_TOP)/parasitics/$spef_corner($corner).spef
  set lane_spef $::env(GATE_SPEF_LANE)/parasitics/$spef_corner($corner).spef
} else {
  set top_spef $build/$top/final_$corner.spef
  set lane_spef $build/$lane/final_$corner.spef
}
puts "parasitics $top_spef $lane_spef"
read_spef $top_spef
set netlist [open $build/$top/final.v]
set lanes [regexp -all -inline -line "^\\s*$lane\\s+(\\S+)\\s*\\(" [read $netlist]]
close $netlist
foreach {line instance} $lanes {
  read_spef -path $instance $lane_spef
}

# PARASITICS CHECK
# Only drivers without a load may lack parasitics, such as the weight banks' unused port B outputs, and
# the ports.
report_parasitic_annotation -report_unannotated > $reports/annotation_${mode}_$corner.txt
set annotation [open $reports/annotation_${mode}_$corner.txt]
set missing 0
foreach line [split [read $annotation] "\n"] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) partially} $name match partial]} {
    incr missing $partial
    break
  }
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  # A port's net joins the bond pad and the pad pin with no wire between them, so it has nothing to extract.
  if {[get_ports -quiet $name] ne ""} {
    continue
  }
  set port_net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$port_net ne "" && [get_ports -quiet -of_objects $port_net] ne ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if {$pin eq "" || [llength $loads] > 0} {
    puts "no parasitics: $name"
    incr missing
  }
}
close $annotation
puts "lanes [expr {[llength $lanes] / 2}]"
puts "loaded nets without parasitics $missing"

# SLACK
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/setup_${mode}_$corner.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/hold_${mode}_$corner.txt

# SENSOR INTERFACE
# The sensor's own pins, in and out, for the hand-off note's interface slack.
set sensor_pins [get_pins -quiet u_temp_sensor/*]
if {[llength $sensor_pins] == 0} {
  error "no sensor pins"
}
foreach {side word} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -through $sensor_pins -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "sensor $word none"
  } else {
    puts "sensor $word [format %.3f [get_property [lindex $paths 0] slack]]"
  }
}
report_checks -path_delay max -through $sensor_pins -format full_clock_expanded -digits 3 > $reports/sensor_setup_${mode}_$corner.txt
report_checks -path_delay min -through $sensor_pins -format full_clock_expanded -digits 3 > $reports/sensor_hold_${mode}_$corner.txt
