set level $::env(LEVEL)
source flow/settings/$level.tcl
source flow/corners.tcl
read_db $build/2_pdn.odb
read_sdc $build/synth.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# SCAN FLOPS
# Each flop becomes its scan twin, with SCE on the scan enable and SCD tied low until the chains are stitched.
set db [ord::get_db]
set block [ord::get_db_block]
lassign $scan_enable kind name pin
if {$kind eq "port"} {
  set scan_enable_net [[$block findBTerm $name] getNet]
} else {
  set scan_enable_net [[[$block findInst $name] findITerm $pin] getNet]
}
lassign $tie_low tie_master tie_pin
set tie_net [odb::dbNet_create $block scan_data_tie]
set tie [odb::dbInst_create $block [$db findMaster $tie_master] scan_data_tie]
[$tie findITerm $tie_pin] connect $tie_net
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_swap $master]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $master]] $name]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net
  [$scan_inst findITerm SCD] connect $tie_net
  incr swapped
}
puts "scan flops: $swapped"
repair_tie_fanout $tie_master/$tie_pin
global_connect

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# CAPTURE REGISTERS
# An SRAM read leaves too little of the cycle for wire, so the register that an output pin drives alone is
# moved to the first row outside the macro's halo, under the pin, before legalization. Timing-driven placement
# can leave a buffer between them, which is taken out first.
proc only_load {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getITermCount] != 2 || [$net getBTermCount] > 0} {
    return ""
  }
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      return $other
    }
  }
}

set scan_registers [dict values $scan_swap]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo_y [expr {round([lindex $macro_halo 1] * [$block getDefUnits])}]
set captured 0
set unbuffered 0
set capture_macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] in $capture_masters ? $inst : [continue]}
}]
foreach inst $capture_macros {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set load [only_load $iterm]
    if {$load eq ""} {
      continue
    }
    set buffer [$load getInst]
    if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      set output [lindex [lmap pin [$buffer getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
      set load [only_load $output]
      if {$load eq "" || [[[$load getInst] getMaster] getName] ni $scan_registers} {
        continue
      }
      set buffered_net [$output getNet]
      $load disconnect
      $load connect [$iterm getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffered_net
      incr unbuffered
    }
    set register [$load getInst]
    if {[[$register getMaster] getName] ni $scan_registers} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax] - [[$register getMaster] getWidth]) / 2}]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      set y [expr {[$box yMin] - $halo_y - $row_height}]
    } else {
      set y [expr {[$box yMax] + $halo_y}]
    }
    $register setLocation $x $y
    incr captured
  }
}
puts "capture registers at macro pins: $captured, buffers taken out: $unbuffered"
estimate_parasitics -placement

# ELECTRICAL REPAIR AND LEGALIZATION
# Long wires and the scan enable's fanout are buffered here, so that the slack read at this stage is one that
# the clock tree and routing can keep.
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_design_area > $reports/3_place_area.txt
report_cell_usage > $reports/3_place_cells.txt
report_worst_slack -max -digits 3 > $reports/3_place_slack.txt
report_tns -digits 3 >> $reports/3_place_slack.txt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/3_place_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 > $reports/3_place_hold.txt
check_setup -verbose -unconstrained_endpoints > $reports/3_place_constraints.txt

# CHECKS
# The stage fails, and writes no checkpoint, on an unconstrained endpoint, an illegal macro or an unconnected supply pin.
# A port that carries a generated clock (the forwarded out_clk) is a clock, not an unconstrained output.
set failures {}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set report [open $reports/3_place_constraints.txt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^  (\S+)$} $line -> endpoint] && $endpoint ni $analog_ports && $endpoint ni $clock_ports} {
    lappend failures "unconstrained endpoint $endpoint"
  }
}
close $report
set core_box [$block getCoreArea]
set die_box [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend failures "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
      lappend failures "macro [$inst getName] leaves the core"
    }
    foreach {other other_box} $macros {
      if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
        lappend failures "macros [$inst getName] and $other overlap"
      }
    }
    lappend macros [$inst getName] $box
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL: $failure"
  }
  error "[llength $failures] placement checks failed"
}

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
