proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# Synthesis is flat, so only a unit's registers and wrapper cells carry its name. A logic cell joins the unit
# when every load that its output reaches, through other logic cells, is one of the unit's. The area counts
# the unit's named cells too.
proc unit_cells {prefixes} {
  set block [ord::get_db_block]
  set ::unit_members [dict create]
  set ::unit_verdict [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string match "$prefix.*" $name]} {
        dict set ::unit_members [$inst getName] 1
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isPad] && ![$master isFiller] && [$inst getGroup] eq "NULL" && [unit_only $inst]} {
      dict set ::unit_members [$inst getName] 1
    }
  }

  # A logic cell that takes at least half of its inputs from the unit joins it too, so that a selector of
  # the unit's outputs (the delay table's, for one) stands inside with its inputs and only its result leaves.
  set added 1
  while {$added > 0} {
    set added 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[dict exists $::unit_members [$inst getName]] || [$inst getGroup] ne "NULL" || [$master isBlock] || [$master isPad]
          || [$master isSequential]} {
        continue
      }
      set inputs 0
      set inside 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        incr inputs
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [dict exists $::unit_members [[$driver getInst] getName]]} {
          incr inside
        }
      }
      if {$inputs > 0 && 2 * $inside >= $inputs} {
        dict set ::unit_members [$inst getName] 1
        incr added
      }
    }
  }

  set area 0.0
  dict for {name flag} $::unit_members {
    set master [[$block findInst $name] getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return [list [dict keys $::unit_members] $area]
}

proc unit_only {inst} {
  set name [$inst getName]
  if {[dict exists $::unit_members $name]} {
    return 1
  }
  if {[dict exists $::unit_verdict $name]} {
    return [dict get $::unit_verdict $name]
  }
  set master [$inst getMaster]
  dict set ::unit_verdict $name 0
  if {[$master isBlock] || [$master isPad] || [$master isSequential] || [$inst getGroup] ne "NULL"} {
    return 0
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getBTermCount] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} {
        continue
      }
      incr loads
      if {![unit_only [$load getInst]]} {
        return 0
      }
    }
  }
  dict set ::unit_verdict $name [expr {$loads > 0}]
  return [expr {$loads > 0}]
}

proc fence {name kind boxes names} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $kind
  set room 0.0
  foreach box $boxes {
    lassign $box lx ly ux uy
    odb::dbBox_create $region [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]
    set room [expr {$room + ($ux - $lx) * ($uy - $ly)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst_name $names {
    $group addInst [$block findInst $inst_name]
  }
  return $room
}

proc box_text {boxes} {
  return [join [lmap box $boxes {format "(%.2f %.2f %.2f %.2f)" {*}$box}] " "]
}

proc host_region {cells area} {
  global block spi_pads core_lx core_ux core_uy cell_x_pitch host_density region_type lanes_top region_gap
  set pads_lx $core_ux
  set pads_ux $core_lx
  foreach pad $spi_pads {
    set box [[$block findInst $pad] getBBox]
    set pads_lx [expr {min($pads_lx, [microns [$box xMin]])}]
    set pads_ux [expr {max($pads_ux, [microns [$box xMax]])}]
  }
  set region_lx [snap $pads_lx $cell_x_pitch]
  set region_ux [snap $pads_ux $cell_x_pitch]
  set depth [expr {$area / $host_density / ($region_ux - $region_lx)}]
  set region_ly [snap [expr {$core_uy - $depth}] 3.78]
  if {$region_ly < $lanes_top + $region_gap} {
    error "the SPI target and register file need [format %.0f $depth] um under the SPI pads, more than the north band holds"
  }
  set boxes [list [list $region_lx $region_ly $region_ux $core_uy]]
  set room [fence host $region_type $boxes $cells]
  puts "SPI and register region: [llength $cells] cells, [format %.0f $area] um2 in [format %.0f $room] um2,\
    [box_text $boxes]"
}
