set level $::env(LEVEL)
source flow/settings/$level.tcl
source flow/corners.tcl
read_db $build/3_place.odb
read_sdc $build/synth.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_position {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net that an output pin drives, made if the pin drives nothing yet.
proc driven_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# CHAIN ENDS
# A head is a port or an instance pin that drives the first register, a tail the port or the pad input that
# the last register drives. Chains are numbered as the heads are listed.
set heads {}
foreach head $scan_heads {
  if {[string first / $head] < 0} {
    set bterm [$block findBTerm $head]
    lappend heads [list [$bterm getNet] [[$bterm getBBox] yMin] [[$bterm getBBox] xMin]]
  } else {
    lassign [split $head /] inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    lassign [iterm_position $iterm] x y
    lappend heads [list [driven_net $iterm] $y $x]
  }
}
set chain_count [llength $heads]
if {[llength $scan_tails] != $chain_count} {
  error "[llength $scan_tails] scan tails for $chain_count heads"
}
set keyed {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend keyed [list $chain [lindex $heads $chain 1]]
}
set head_order [lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}]

# REGISTERS
set scan_masters [dict values $scan_swap]
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lassign [center $inst] x y
    lappend registers [list $x $y register [$inst getName]]
  }
}

# CHAIN STARTS
# A head that is an input timed on another clock starts its chain on the nearest register of that clock, since
# the scan data pin of a register on any other clock would be timed from the input's delay.
set chain_first [dict create]
if {$scan_head_clock ne ""} {
  set candidates [lmap cell [all_registers -clock $scan_head_clock -cells] {get_full_name $cell}]
  # The database escapes brackets in names, and the timer does not.
  foreach chain $head_order {
    lassign [lindex $heads $chain] net head_y head_x
    set best ""
    foreach register $registers {
      lassign $register x y kind name
      if {[string map {\\ {}} $name] ni $candidates || [string match $scan_first_stage $name]} {
        continue
      }
      set distance [expr {abs($x - $head_x) + abs($y - $head_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $register
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no register of $scan_head_clock left to start chain $chain"
    }
    dict set chain_first $chain $best
    set registers [lsearch -all -inline -not -exact $registers $best]
  }
}

# PARTITION CHAINS
# A hardened partition's chain is a segment of fixed length with its own entry and exit pins.
set segments {}
foreach {master length_file} $scan_partitions {
  set lengths {}
  set file [open $length_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) head (\S+) tail (\S+) registers (\d+)$} $line -> index head tail count]} {
      lappend lengths $head $tail $count
    }
  }
  close $file
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach {head tail count} $lengths {
      lassign [iterm_position [$inst findITerm $head]] x y
      lappend segments [list $x $y segment [$inst getName] $head $tail $count]
    }
  }
}

# Segments in order of height take chains spread over the whole range, so that the two chains of one
# partition, whose pins lie side by side, go into different chains of this level.
set segments [lsort -integer -index 1 [lsort -integer -index 0 $segments]]
set segment_count [llength $segments]
if {$segment_count > $chain_count} {
  error "$segment_count partition chains for $chain_count chains"
}
set chain_length [dict create]
set chain_segment [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict set chain_length $chain 0
  dict set chain_segment $chain {}
}
set register_total [expr {[llength $registers] + [dict size $chain_first]}]
set index 0
set partition_chains [dict create]
foreach segment $segments {
  set chain [lindex $head_order [expr {$segment_count > 1 ? round($index * ($chain_count - 1) / double($segment_count - 1)) : 0}]]
  dict set chain_segment $chain $segment
  dict set chain_length $chain [lindex $segment 6]
  dict lappend partition_chains [lindex $segment 3] $chain
  incr register_total [lindex $segment 6]
  incr index
}
dict for {inst chains} $partition_chains {
  if {[llength [lsort -unique $chains]] != [llength $chains]} {
    error "two chains of $inst go into one chain"
  }
}

# BALANCE
# Each chain gets its share of all registers, partition chains included, and takes its own registers from a
# band of height between its head and its tail.
set target [expr {double($register_total) / $chain_count}]
set registers [lsort -integer -index 1 [lsort -integer -index 0 $registers]]
set taken 0
set counted 0
set members [dict create]
set assigned 0.0
foreach chain $head_order {
  set assigned [expr {$assigned + $target}]
  set fixed [expr {[dict get $chain_length $chain] + [dict exists $chain_first $chain]}]
  set count [expr {round($assigned) - $counted - $fixed}]
  if {$chain == [lindex $head_order end]} {
    set count [expr {[llength $registers] - $taken}]
  }
  if {$count < 0} {
    set count 0
  }
  dict set members $chain [lrange $registers $taken [expr {$taken + $count - 1}]]
  incr taken $count
  incr counted [expr {$count + $fixed}]
  if {[dict get $chain_segment $chain] ne ""} {
    dict lappend members $chain [dict get $chain_segment $chain]
  }
}

# ORDER
# Columns of scan_column_width run from west to east, up one column and down the next.
set column [expr {round($scan_column_width * $dbu)}]
proc chain_order {elements column} {
  set keyed {}
  foreach element $elements {
    lassign $element x y
    set index [expr {$x / $column}]
    lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $element]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# PARTITION FEEDS
# A partition's scan input is timed on the partition's clock, and its view cannot tell that the input is read
# only in shift. It therefore takes the register of that clock nearest its place in the chain, so that no
# functional clock crosses into it. The timer does not carry test mode's case analysis through the pad, so
# it also reaches the other clocks' registers through their clock multiplexers, and those are left out.
set partition_feeds [dict create]
if {$scan_partition_clock ne ""} {
  foreach cell [all_registers -clock $scan_partition_clock -cells] {
    dict set partition_feeds [get_full_name $cell] 1
  }
  foreach clock [all_clocks] {
    if {[get_name $clock] eq $scan_partition_clock} {
      continue
    }
    foreach cell [all_registers -clock $clock -cells] {
      dict unset partition_feeds [get_full_name $cell]
    }
  }
  puts "partition feeds: [dict size $partition_feeds] registers of $scan_partition_clock alone"
}

# STITCH
lassign $tie_low tie_master tie_pin
set stitched 0
set chain_file [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set elements [chain_order [dict get $members $chain] $column]
  if {[dict exists $chain_first $chain]} {
    set elements [linsert $elements 0 [dict get $chain_first $chain]]
  }
  set index [lsearch -exact -index 2 $elements segment]
  if {$index >= 0 && $scan_partition_clock ne ""} {
    set segment [lindex $elements $index]
    set elements [lreplace $elements $index $index]
    set feed -1
    for {set position 0} {$position < [llength $elements]} {incr position} {
      set element [lindex $elements $position]
      if {[lindex $element 2] ne "register" || ![dict exists $partition_feeds [string map {\\ {}} [lindex $element 3]]]} {
        continue
      }
      if {$feed < 0 || abs($position - $index + 1) < abs($feed - $index + 1)} {
        set feed $position
      }
    }
    if {$feed < 0} {
      error "chain $chain has no register of $scan_partition_clock to feed [lindex $segment 3]"
    }
    set elements [linsert $elements [expr {$feed + 1}] $segment]
    if {$feed != $index - 1} {
      puts "chain $chain: [lindex $segment 3] moved from after element [expr {$index - 1}] to after element $feed"
    }
  }

  # The last register may not be the first stage of a synchronizer, whose output would then leave the block.
  set last [expr {[llength $elements] - 1}]
  while {$last > 0 && [lindex $elements $last 2] eq "register"} {
    set name [lindex $elements $last 3]
    if {![string match $scan_first_stage $name]} {
      break
    }
    set elements [lreplace $elements $last-1 $last [lindex $elements $last] [lindex $elements $last-1]]
    if {$last > 1 && [string match $scan_first_stage [lindex $elements $last 3]]} {
      incr last -1
    } else {
      break
    }
  }

  set previous [lindex $heads $chain 0]
  set registers_in_chain 0
  set lines {}
  foreach element $elements {
    if {[lindex $element 2] eq "register"} {
      set inst [$block findInst [lindex $element 3]]
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [driven_net [$inst findITerm Q]]
      incr registers_in_chain
      lappend lines "register [string map {\\ {}} [$inst getName]]"
    } else {
      lassign $element x y kind name head tail count
      set inst [$block findInst $name]
      set entry [$inst findITerm $head]
      $entry disconnect
      $entry connect $previous
      set previous [driven_net [$inst findITerm $tail]]
      incr registers_in_chain $count
      lappend lines "segment $name $head $tail $count"
    }
    incr stitched
  }

  # The tail's driver takes the last register: a port buffer passes it on, and a test-mode gate becomes a
  # multiplexer that selects it in test mode.
  set tail [lindex $scan_tails $chain]
  if {[string first / $tail] < 0} {
    set port_net [[$block findBTerm $tail] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL" || ![string match $scan_port_buffer [[[$driver getInst] getMaster] getName]]} {
      error "port $tail has no buffer to carry the chain"
    }
    set input [lindex [lmap iterm [[$driver getInst] getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0]
    $input disconnect
    $input connect $previous
  } else {
    lassign [split $tail /] pad_name pad_pin
    set pad_net [[[$block findInst $pad_name] findITerm $pad_pin] getNet]
    set gate_pin [$pad_net getFirstOutput]
    set gate [$gate_pin getInst]
    # Timing repair may put buffers or an inverter pair between the gate and the pad. The multiplexer then
    # drives the first of them, and an odd count of inverters would invert the chain, so it stops the stage.
    set inverters 0
    while {[regexp {^sg13g2_(buf|inv)_} [[$gate getMaster] getName] -> kind]} {
      if {$kind eq "inv"} {
        incr inverters
      }
      set pad_net [[$gate findITerm A] getNet]
      set gate_pin [$pad_net getFirstOutput]
      set gate [$gate_pin getInst]
    }
    if {$inverters % 2} {
      error "an odd number of inverters lies between the test-mode gate and $tail"
    }
    # Synthesis maps the gate as it likes: only an input that passes the register's value unchanged may carry it.
    set data_net ""
    set data_pins {}
    foreach {pattern pins} $scan_tail_gates {
      if {[string match $pattern [[$gate getMaster] getName]]} {
        set data_pins $pins
      }
    }
    foreach pin $data_pins {
      set net [[$gate findITerm $pin] getNet]
      set source [$net getFirstOutput]
      if {$source ne "NULL" && [[[$source getInst] getMaster] getName] in $scan_masters} {
        set data_net $net
      }
    }
    if {$data_net eq ""} {
      error "the driver of $tail is not a test-mode gate after an output register"
    }
    lassign [center $gate] x y
    set gate_name [$gate getName]
    odb::dbInst_destroy $gate
    set mux [odb::dbInst_create $block [$db findMaster $scan_tail_mux] $gate_name]
    $mux setLocation [expr {$x - [[$mux getMaster] getWidth] / 2}] [expr {$y - [[$mux getMaster] getHeight] / 2}]
    $mux setPlacementStatus PLACED
    lassign $scan_test_mode select_inst select_pin
    [$mux findITerm A0] connect $data_net
    [$mux findITerm A1] connect $previous
    [$mux findITerm S] connect [[[$block findInst $select_inst] findITerm $select_pin] getNet]
    [$mux findITerm X] connect $pad_net
  }
  puts $chain_file "chain $chain head [lindex $scan_heads $chain] tail $tail registers $registers_in_chain"
  puts $chain_file [join $lines "\n"]
  puts "scan chain $chain: $registers_in_chain registers, [llength $elements] elements"
}
close $chain_file

# LEFTOVER TIES AND GATES
# Tie cells of the scan data inputs and test-mode inverters that now drive nothing are removed.
set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master getName] in $scan_masters} {
      continue
    }
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $outputs] == 0} {
      continue
    }
    set used 0
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
        set used 1
      }
    }
    if {!$used} {
      foreach iterm $outputs {
        set net [$iterm getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        break
      }
      incr removed
    }
  }
}
foreach net [$block getNets] {
  if {[$net getITermCount] == 0 && [$net getBTermCount] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}

# PORT BUFFERS
# Each output of a partition leaves through a buffer of its own, whatever register drives it.
if {[llength $port_buffers] > 0} {
  buffer_ports {*}$port_buffers
}

# SCAN ENABLE AND FANOUT
# The functional constraints hold the test controls constant, and repair skips constant nets. They are freed
# here, so that the scan enable and every other net get a buffer tree within the library's fanout limit.
global_connect
foreach port $scan_controls {
  unset_case_analysis [get_ports $port]
}
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# SPARE CELLS
# Added after the chains and the clean-up above, which would stitch the spare registers and remove the gates.
source flow/spares.tcl

# REPORTS
read_sdc $build/synth.sdc
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
report_design_area > $reports/4_scan_area.txt
report_worst_slack -max -digits 3 > $reports/4_scan_slack.txt
report_tns -digits 3 >> $reports/4_scan_slack.txt
report_check_types -max_fanout -max_slew -max_capacitance -violators > $reports/4_scan_electrical.txt

write_db $build/4_scan.odb
write_def $build/4_scan.def
