set level $::env(LEVEL)
source flow/settings/$level.tcl
source flow/corners.tcl
read_db $build/6_route.odb
global_connect

# CHECKS
check_placement -verbose
if {[check_antennas -report_file $reports/7_finish_antennas.txt] > 0} {
  error "nets break the antenna rule, see $reports/7_finish_antennas.txt"
}

# LAYOUT
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# EXTRACTION
# The layout tool's extractor gives 3.4% more capacitance than sign-off's on the same lane and rules, and
# 8% more at the median net, with every engine version and option tried. OpenROAD extracts the written DEF
# instead, as sign-off does.
set extraction_log $build/logs/7_finish_extraction.log
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
file delete -force $build/final.spef
if {[catch {exec $openroad -no_splash -no_init -threads 1 -exit flow/extract.tcl >& $extraction_log}]
    || ![file exists $build/final.spef]} {
  error "extraction failed, see $extraction_log"
}

# TIMING ON EXTRACTED WIRES
set ::clock_tree_built 1
source flow/modes.tcl
read_modes

# CORNER PARASITICS
# The extractor has no capacitance factor of its own, so each corner reads a copy of the nominal SPEF whose
# C_UNIT header carries the corner's factor. Every capacitance of the copy, couplings too, scales with it.
foreach corner $corners {
  set nominal [open $build/final.spef]
  set scaled [open $build/final_$corner.spef w]
  set units 0
  while {[gets $nominal line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+(\S+)\s*$} $line -> unit]} {
      set line "*C_UNIT $extraction_scale($corner) $unit"
      incr units
    }
    puts $scaled $line
  }
  close $nominal
  close $scaled
  if {$units != 1} {
    error "final.spef has no plain *C_UNIT line to scale for the $corner corner"
  }
  # Each mode after the first has scenes of its own, which a corner's SPEF does not reach by itself.
  read_spef -corner $corner $build/final_$corner.spef
  foreach mode [array names mode_scenes] {
    read_spef -corner ${mode}_$corner $build/final_$corner.spef
  }
}

report_design_area > $reports/7_finish_area.txt
report_cell_usage > $reports/7_finish_cells.txt
report_clock_skew > $reports/7_finish_skew.txt
report_worst_slack -max -digits 3 > $reports/7_finish_slack.txt
report_tns -digits 3 >> $reports/7_finish_slack.txt
report_worst_slack -min -digits 3 >> $reports/7_finish_slack.txt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/7_finish_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/7_finish_hold.txt
report_checks -path_delay max -corner fast -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/7_finish_setup_fast.txt
report_checks -path_delay min -corner slow -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/7_finish_hold_slow.txt
report_check_types -max_fanout -max_slew -max_capacitance -violators > $reports/7_finish_electrical.txt
file delete -force $reports/7_finish_modes.txt
foreach {mode scenes} [array get mode_scenes] {
  report_checks -path_delay max -scenes $scenes -group_path_count 5 -format full_clock_expanded >> $reports/7_finish_modes.txt
  report_checks -path_delay min -scenes $scenes -group_path_count 5 -format full_clock_expanded >> $reports/7_finish_modes.txt
}
