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

# PAD PORTS
# A port at a pad is drawn over its bond pad, whose LEF repeats the pin as an obstruction on every layer. The
# extractor takes the port shape and the bond pad's pin for wires, and books 1.64 pF a port against those
# obstructions, which are the same plates. Both are taken off the net here, after the layout is written,
# so the port nets carry the pad cells' pin capacitance alone, as in sign-off's extraction.
set block [ord::get_db_block]
set pad_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bond_pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "COVER"} {
      lappend bond_pins $iterm
    }
  }
  if {$bond_pins eq ""} {
    continue
  }
  foreach iterm $bond_pins {
    $iterm disconnect
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  incr pad_ports
}
puts "pad ports taken off for extraction: $pad_ports"

# TIMING ON EXTRACTED WIRES
set ::clock_tree_built 1
source flow/modes.tcl
read_modes
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set extract_options [expr {[info exists ::env(EXTRACT_OPTIONS)] ? $::env(EXTRACT_OPTIONS) : ""}]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_options
write_spef $build/final.spef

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
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/7_finish_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/7_finish_hold.txt
report_check_types -max_fanout -max_slew -max_capacitance -violators > $reports/7_finish_electrical.txt
file delete -force $reports/7_finish_modes.txt
foreach {mode scenes} [array get mode_scenes] {
  report_checks -path_delay max -scenes $scenes -group_path_count 5 -format full_clock_expanded >> $reports/7_finish_modes.txt
  report_checks -path_delay min -scenes $scenes -group_path_count 5 -format full_clock_expanded >> $reports/7_finish_modes.txt
}
