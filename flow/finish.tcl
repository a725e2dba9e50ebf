set level $::env(LEVEL)
source flow/settings/$level.tcl
source flow/corners.tcl
read_db $build/6_route.odb
global_connect

# CHECKS
check_placement -verbose
check_antennas -report_file $reports/7_finish_antennas.txt

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# TIMING ON EXTRACTED WIRES
set ::clock_tree_built 1
source flow/modes.tcl
read_modes
set extract_options [expr {[info exists ::env(EXTRACT_OPTIONS)] ? $::env(EXTRACT_OPTIONS) : ""}]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_options
write_spef $build/final.spef
read_spef $build/final.spef
report_design_area > $reports/7_finish_area.txt
report_cell_usage > $reports/7_finish_cells.txt
report_clock_skew > $reports/7_finish_skew.txt
report_worst_slack -max -digits 3 > $reports/7_finish_slack.txt
report_tns -digits 3 >> $reports/7_finish_slack.txt
report_worst_slack -min -digits 3 >> $reports/7_finish_slack.txt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/7_finish_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/7_finish_hold.txt
report_check_types -max_fanout -max_slew -max_capacitance -violators > $reports/7_finish_electrical.txt
file delete -force $reports/7_finish_modes.txt
foreach {mode scenes} [array get mode_scenes] {
  report_checks -path_delay max -scenes $scenes -group_path_count 5 -format full_clock_expanded >> $reports/7_finish_modes.txt
  report_checks -path_delay min -scenes $scenes -group_path_count 5 -format full_clock_expanded >> $reports/7_finish_modes.txt
}
