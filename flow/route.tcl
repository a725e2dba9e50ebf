set level $::env(LEVEL)
source flow/settings/$level.tcl
source flow/corners.tcl
read_db $build/5_cts.odb
set ::clock_tree_built 1
source flow/modes.tcl
read_modes
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router goes on after an overflow, so each global route is followed by this check. The per-layer table
# comes with a full route only, and the congestion report file is written only when an edge overflows.
proc overflow {stage log report} {
  set layers {}
  set table 0
  foreach line [split $log \n] {
    if {[regexp {^Layer\s+Resource\s+Demand} $line]} {
      set table 1
    } elseif {$table && [regexp {^(\S+)\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> layer edges]} {
      if {$layer ne "Total" && $edges > 0} {
        lappend layers "$layer $edges"
      }
    }
  }
  if {$log ne "" && !$table} {
    puts "ERROR: no congestion table in the global router's output after $stage"
    exit 1
  }
  set edges 0
  if {[file exists $report]} {
    set file [open $report]
    set edges [regexp -all {violation type:} [read $file]]
    close $file
  }
  return [list $edges $layers]
}

proc stop_on_overflow {stage log report} {
  lassign [overflow $stage $log $report] edges layers
  if {$edges == 0 && $layers eq ""} {
    return
  }
  if {$layers eq ""} {
    set layers "by layer not reported"
  }
  puts "ERROR: global route overflow after $stage: $edges gcell edges over capacity, overflow in tracks\
    [join $layers {, }], listed in $report. Detailed routing is not started."
  exit 1
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# ANALOG SUPPLY
# An analog supply pin of a black box is wired to its pad as a special net, which the signal router leaves alone:
# down from the pad on the pad pin's own layer, across on Metal3 and down on Metal4 onto the pin.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $analog_blocks} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set kind [[$iterm getMTerm] getSigType]
    if {$net eq "NULL" || $kind ni {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set pad_pin ""
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isPad]} {
        set pad_pin $other
      }
    }
    if {$pad_pin eq ""} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no pad"
    }
    set pin_box [$iterm getBBox]
    set pad_box ""
    foreach mpin [[$pad_pin getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq $analog_pad_layer} {
          set pad_box $shape
        }
      }
    }
    # The pad pin is a narrow strip on one layer with a short stub on the next, both centred on one line.
    set pad_x [expr {([[$pad_pin getBBox] xMin] + [[$pad_pin getBBox] xMax]) / 2}]
    set pad_y [[$pad_pin getBBox] yMin]
    if {$pad_box eq "" || $pad_y <= [$pin_box yMax]} {
      error "[$pad_pin getInst] has no $analog_pad_layer pin above [$inst getName]"
    }
    set pad_half [expr {([$pad_box xMax] - [$pad_box xMin]) / 2}]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set turn_y [expr {$pad_y - round($analog_turn * $dbu)}]
    set across [expr {round($analog_width(Metal3) * $dbu / 2)}]
    set down [expr {round($analog_width(Metal4) * $dbu / 2)}]
    $net setSigType $kind
    $net setSpecial
    $net rename "[[[[$pad_pin getInst] findITerm $analog_pad_outer] getNet] getName]$analog_net_suffix"
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire [$tech findLayer $analog_pad_layer] [expr {$pad_x - $pad_half}] [expr {$turn_y - $across}] \
      [expr {$pad_x + $pad_half}] [expr {$pad_y + round($analog_overlap * $dbu)}] STRIPE
    odb::dbSBox_create $wire [$tech findVia $analog_vias(pad)] $pad_x $turn_y STRIPE
    odb::dbSBox_create $wire [$tech findLayer Metal3] [expr {min($pad_x, $pin_x) - $down}] [expr {$turn_y - $across}] \
      [expr {max($pad_x, $pin_x) + $down}] [expr {$turn_y + $across}] STRIPE
    odb::dbSBox_create $wire [$tech findVia $analog_vias(pin)] $pin_x $turn_y STRIPE
    odb::dbSBox_create $wire [$tech findLayer Metal4] [expr {$pin_x - $down}] [$pin_box yMin] [expr {$pin_x + $down}] \
      [expr {$turn_y + $across}] STRIPE
    puts "analog supply [$net getName]: [$inst getName]/[[$iterm getMTerm] getName] to [[$pad_pin getInst] getName]"
  }
}

# BLOCK ANTENNAS
# The lane's abstract gives its pins' antenna areas. A diode still goes beside each of its inputs and beside
# each gate that it drives, as a margin on the nets that cross its edge, which the kit's rule judges flat. A net
# that the floorplan leaves as it is, such as a short one straight across from one block to the next, has no
# room for a diode and gets none.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $antenna_blocks} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set targets {}
    if {[$iterm isInputSignal]} {
      lappend targets $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend targets $load
        }
      }
    }
    foreach target $targets {
      set diode [odb::dbInst_create $block $diode_master "block_antenna_$diodes"]
      [$diode findITerm A] connect $net
      set box [$target getBBox]
      $diode setLocation [$box xMin] [$box yMin]
      $diode setPlacementStatus PLACED
      incr diodes
    }
  }
}
puts "block antenna diodes: $diodes"
if {$diodes > 0} {
  global_connect
  detailed_placement
}

# GLOBAL ROUTE
# The router names its congestion reports only when an edge overflows, so older ones are removed first.
file delete -force $reports/6_route_congestion.rpt $reports/6_route_congestion_repaired.rpt \
  $reports/6_route_congestion_first.rpt $reports/6_route_congestion_repaired_first.rpt
set route_command [list global_route -congestion_iterations $route_iterations \
  -congestion_report_file $reports/6_route_congestion.rpt -verbose]
tee -variable route_log $route_command

# The router stops once every edge left over has free tracks, and a few such edges stayed in the tops' packed
# regions. The placement is then annealed for room for routes, near where it stands, and routed again, up to
# three times with a new seed each. The old route's congestion markers are removed first, since the router
# would write them into the new report.
for {set round 1} {$round <= 3} {incr round} {
  lassign [overflow "global routing" $route_log $reports/6_route_congestion.rpt] edges layers
  if {$edges == 0} {
    break
  }
  puts "global routing: $edges gcell edges over capacity, placement annealed for routing room (round $round)"
  file rename -force $reports/6_route_congestion.rpt $reports/6_route_congestion_first.rpt
  set markers [$block findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  estimate_parasitics -placement
  improve_placement -max_displacement 10 -random_seed $round
  tee -variable route_log $route_command
}
stop_on_overflow "global routing" $route_log $reports/6_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/6_route_global_slack.txt
report_tns -digits 3 >> $reports/6_route_global_slack.txt
report_worst_slack -min -digits 3 >> $reports/6_route_global_slack.txt

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_route_congestion_repaired.rpt

# The repair's cells can leave an edge over capacity in the same packed regions. The placement is then annealed
# as above and routed again in full, with seeds of its own.
for {set round 1} {$round <= 3} {incr round} {
  lassign [overflow "repair" "" $reports/6_route_congestion_repaired.rpt] edges layers
  if {$edges == 0} {
    break
  }
  puts "repair: $edges gcell edges over capacity, placement annealed for routing room (round $round)"
  file rename -force $reports/6_route_congestion_repaired.rpt $reports/6_route_congestion_repaired_first.rpt
  set markers [$block findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  estimate_parasitics -placement
  improve_placement -max_displacement 10 -random_seed [expr {$round + 3}]
  global_route -congestion_iterations $route_iterations -congestion_report_file $reports/6_route_congestion_repaired.rpt
}
stop_on_overflow "repair" "" $reports/6_route_congestion_repaired.rpt
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# FILL
# Plain fill goes in before detailed routing, which then routes around it. Decap cells break the kit's M1.b.
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
set detailed_route_command [list detailed_route -output_drc $reports/6_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1]
{*}$detailed_route_command

# ANTENNAS ON THE ROUTED WIRES
# A net that still breaks the rule gets its diodes on the routed wires, and is routed again with the fill
# taken out for the diodes and put back; after three rounds the stage stops.
set antenna_nets [check_antennas -report_file $reports/6_route_antennas.txt]
for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
  puts "antennas: $antenna_nets nets break the rule after detailed routing, repair round $round"
  remove_fillers
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  check_placement -verbose
  filler_placement $fill_cells
  global_connect
  {*}$detailed_route_command
  set antenna_nets [check_antennas -report_file $reports/6_route_antennas.txt]
}
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rule after three rounds of repair, see $reports/6_route_antennas.txt"
}

# REPORTS
estimate_parasitics -global_routing
report_design_area > $reports/6_route_area.txt
report_worst_slack -max -digits 3 > $reports/6_route_slack.txt
report_tns -digits 3 >> $reports/6_route_slack.txt
report_worst_slack -min -digits 3 >> $reports/6_route_slack.txt

write_db $build/6_route.odb
write_def $build/6_route.def
