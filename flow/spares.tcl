# SPARE CLUSTER CONTENTS
set spare_members {}
set cluster_area 0.0
foreach {kind master count} $spare_cells {
  set spare_master($kind) [$db findMaster $master]
  if {$spare_master($kind) eq "NULL"} {
    error "spare master $master is not in the library"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend spare_members $kind $index
  }
  set cluster_area [expr {$cluster_area + $count * [$spare_master($kind) getWidth] * [$spare_master($kind) getHeight]}]
}
set cluster_area [expr {$cluster_area / double($dbu * $dbu)}]

# OWN REGISTERS AND AREA
set spare_points {}
set own_area 0.0
set clock_sinks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || ![string match CORE* [$master getType]]} {
    continue
  }
  set own_area [expr {$own_area + [$master getWidth] * double([$master getHeight])}]
  if {[$master getName] in $scan_masters} {
    lappend spare_points [center $inst]
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL"} {
      dict incr clock_sinks [$clock_net getName]
    }
  }
}
set own_area [expr {$own_area / double($dbu * $dbu)}]
if {[llength $spare_points] == 0} {
  error "no registers to place spare clusters by"
}

# The spare registers take clk ahead of every clock gate: the port's net in a lane, and the net that the clk pad
# drives in a top.
set spare_clock_net [[$block findBTerm clk] getNet]
foreach iterm [$spare_clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set spare_clock_net [[[$iterm getInst] findITerm p2c] getNet]
  }
}
set spare_clock [$spare_clock_net getName]
if {![dict exists $clock_sinks $spare_clock]} {
  error "clk ($spare_clock) clocks no register"
}

# CLUSTER COUNT
# The count meets the area share, and more clusters are added below wherever a register is out of reach. Centres
# aim at 20 um inside the reach, which legalization may use.
set cluster_count [expr {max(1, int(ceil($spare_area_share * $own_area / $cluster_area)))}]
set aim [expr {($spare_reach - 20.0) * $dbu}]

# CLUSTER CENTRES
# Farthest-point seeds, then a few rounds of k-means over the register centres.
proc distance2 {a b} {
  return [expr {(double([lindex $a 0]) - [lindex $b 0]) ** 2 + (double([lindex $a 1]) - [lindex $b 1]) ** 2}]
}
set point_count [llength $spare_points]
set sum_x 0.0
set sum_y 0.0
foreach point $spare_points {
  set sum_x [expr {$sum_x + [lindex $point 0]}]
  set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set middle [list [expr {$sum_x / $point_count}] [expr {$sum_y / $point_count}]]
set nearest [lmap point $spare_points {distance2 $point $middle}]
set first [lsearch -exact $nearest [tcl::mathfunc::min {*}$nearest]]
set centres [list [lindex $spare_points $first]]
set nearest [lmap point $spare_points {distance2 $point [lindex $centres 0]}]
while {[llength $centres] < $cluster_count} {
  set far [lsearch -exact $nearest [tcl::mathfunc::max {*}$nearest]]
  set centre [lindex $spare_points $far]
  lappend centres $centre
  set nearest [lmap point $spare_points old $nearest {expr {min($old, [distance2 $point $centre])}}]
}

proc assign {points centres} {
  set owners {}
  foreach point $points {
    set best 0
    set best_distance ""
    set index 0
    foreach centre $centres {
      set distance [distance2 $point $centre]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend owners [list $best $best_distance]
  }
  return $owners
}

proc move_centres {points owners centres} {
  set count [llength $centres]
  set sums [lrepeat $count {0.0 0.0 0}]
  foreach point $points owner $owners {
    set index [lindex $owner 0]
    lassign [lindex $sums $index] x y n
    lset sums $index [list [expr {$x + [lindex $point 0]}] [expr {$y + [lindex $point 1]}] [expr {$n + 1}]]
  }
  set moved {}
  foreach sum $sums centre $centres {
    lassign $sum x y n
    lappend moved [expr {$n > 0 ? [list [expr {round($x / $n)}] [expr {round($y / $n)}]] : $centre}]
  }
  return $moved
}

for {set round 0} {$round < 8} {incr round} {
  set centres [move_centres $spare_points [assign $spare_points $centres] $centres]
}

# REACH
# A register farther than the aim from every centre gets a cluster of its own at the middle of the registers
# around it, until none is left.
set added 0
while 1 {
  set owners [assign $spare_points $centres]
  set outside ""
  foreach point $spare_points owner $owners {
    if {[lindex $owner 1] > $aim * $aim} {
      set outside $point
      break
    }
  }
  if {$outside eq ""} {
    break
  }
  set near [lmap point $spare_points {expr {[distance2 $point $outside] <= ($aim / 2) ** 2 ? $point : [continue]}}]
  lappend centres [lindex [move_centres $near [lrepeat [llength $near] {0 0}] [list $outside]] 0]
  incr added
  if {$added > 200} {
    error "spare clusters do not reach every register"
  }
}
set centres [lsort -integer -index 0 [lsort -integer -index 1 $centres]]

# CLUSTERS
# Each cluster is laid out as a block of two rows around its centre and legalized with the rest. A cluster
# inside a unit region joins that region's group, since legalization keeps other cells out of it.
set row_height [$spare_master(tielo) getHeight]
set cluster 0
set spare_total 0
set digits [expr {max(2, [string length [expr {[llength $centres] - 1}]])}]
foreach centre $centres {
  lassign $centre centre_x centre_y
  set label [format "%s_c%0${digits}d" $spare_prefix $cluster]
  set group "NULL"
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= $centre_x && $centre_x <= [$box xMax] && [$box yMin] <= $centre_y && $centre_y <= [$box yMax]} {
        set group [lindex [$region getGroups] 0]
      }
    }
  }

  set low [odb::dbNet_create $block ${label}_lo]
  set high [odb::dbNet_create $block ${label}_hi]
  set instances {}
  foreach {kind index} $spare_members {
    set inst [odb::dbInst_create $block $spare_master($kind) ${label}_${kind}_$index]
    lappend instances $inst
  }
  [[$block findInst ${label}_tielo_0] findITerm L_LO] connect $low
  [[$block findInst ${label}_tiehi_0] findITerm L_HI] connect $high

  foreach inst $instances {
    set kind [lindex [split [string range [$inst getName] [string length $label] end] _] 1]
    if {$kind in {tielo tiehi diode}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      if {$kind eq "reg" && $pin eq "CLK"} {
        $iterm connect $spare_clock_net
      } elseif {[dict exists $spare_high $kind] && [string match [dict get $spare_high $kind] $pin]} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
  }

  # The gates, ties and tie nets are held against repair and removal. The registers are not, since the tree
  # builder does not balance a sink that is held.
  foreach inst $instances {
    if {[lindex [split [string range [$inst getName] [string length $label] end] _] 1] ne "reg"} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1

  set width 0
  foreach inst $instances {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$width / 2}]
  set x [expr {$centre_x - $row_width / 2}]
  set y [expr {$centre_y - $row_height}]
  foreach inst $instances {
    if {$x + [[$inst getMaster] getWidth] > $centre_x + $row_width / 2 + 20 * $dbu && $y < $centre_y} {
      set x [expr {$centre_x - $row_width / 2}]
      set y $centre_y
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    incr x [[$inst getMaster] getWidth]
    incr spare_total
  }
  incr cluster
}
puts [format "spare clusters: %d (%d for the area share, %d for reach), %d cells, %.0f um2 each, %.2f%% of %.0f um2 of\
  standard cells, registers on %s" $cluster $cluster_count $added $spare_total $cluster_area \
  [expr {100.0 * $cluster * $cluster_area / $own_area}] $own_area $spare_clock]

global_connect
detailed_placement
check_placement -verbose
