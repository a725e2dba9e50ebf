set level $::env(LEVEL)
source flow/settings/$level.tcl
source flow/corners.tcl
read_db $build/4_scan.odb
read_sdc $build/synth.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_max_fanout $max_fanout [current_design]

set db [ord::get_db]
set block [ord::get_db_block]

# REGIONS
# Regions guide placement only. The tree's buffers join no group, so a region would keep them away from the
# registers inside it, and every region is removed before the tree is built.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# EARLY MACRO CLOCKS
# The SRAMs leave the register tree and take the clock from its root through a buffer of their own, so that
# each bank is clocked before the registers that capture its read data.
set early_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $early_clock_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    # The BIST clocks are tied off and stay so.
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $tie_cells} {
      continue
    }
    if {$driver ne "NULL" || [$net getBTermCount] > 0} {
      lappend early_pins [list $inst $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "macro clock pins off the tree: [llength $early_pins]"

# CLOCK TREE
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -max_slew $cts_max_slew \
  -apply_ndr $cts_ndr

set buffer_master [$db findMaster $early_clock_buffer]
set clock_nets [dict create]
foreach entry $early_pins {
  lassign $entry inst iterm net_name
  dict lappend clock_nets [$inst getName] $iterm
  dict set root_nets [$inst getName] $net_name
}
dict for {name iterms} $clock_nets {
  set root [$block findNet [dict get $root_nets $name]]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  set leaf [odb::dbNet_create $block ${name}_clock]
  [$buffer findITerm A] connect $root
  [$buffer findITerm X] connect $leaf
  foreach iterm $iterms {
    $iterm connect $leaf
  }
  set pin_box [[lindex $iterms 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  $leaf setSigType CLOCK
}

# CLOCK INPUT DELAYS
# Delay cells go in front of a clock pin given in the settings, on the net that the tree left there.
set index 0
foreach {inst_name pin_name masters} $clock_input_delays {
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net [$iterm getNet]
  set pin_box [$iterm getBBox]
  foreach master_name $masters {
    set cell [odb::dbInst_create $block [$db findMaster $master_name] clock_delay_$index]
    set delayed [odb::dbNet_create $block clock_delay_net_$index]
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $delayed
    $delayed setSigType CLOCK
    $cell setLocation [$pin_box xMin] [$pin_box yMin]
    $cell setPlacementStatus PLACED
    set net $delayed
    incr index
  }
  $iterm disconnect
  $iterm connect $net
}
puts "clock delay cells: $index"
detailed_placement

# PORT BUDGETS AND MODES AFTER THE TREE
# The constraints place port delays at the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
source flow/modes.tcl
read_modes
estimate_parasitics -placement
report_clock_skew > $reports/5_cts_skew_before_repair.txt
report_worst_slack -max -digits 3 > $reports/5_cts_slack_before_repair.txt
report_worst_slack -min -digits 3 >> $reports/5_cts_slack_before_repair.txt

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_design_area > $reports/5_cts_area.txt
report_cell_usage > $reports/5_cts_cells.txt
report_clock_skew > $reports/5_cts_skew.txt
report_worst_slack -max -digits 3 > $reports/5_cts_slack.txt
report_tns -digits 3 >> $reports/5_cts_slack.txt
report_worst_slack -min -digits 3 >> $reports/5_cts_slack.txt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/5_cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/5_cts_hold.txt
report_check_types -max_fanout -max_slew -max_capacitance -violators > $reports/5_cts_electrical.txt

write_db $build/5_cts.odb
write_def $build/5_cts.def
