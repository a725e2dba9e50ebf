set level $::env(LEVEL)
source flow/settings/$level.tcl
source eco/settings.tcl

# A scratch session from the DEF, because the router moves neighbouring wires and clock trunks of a routed
# database even when they are marked FIXED. Every net that the fix leaves alone becomes special here, with its
# wiring as special shapes, so the router sees it as an obstruction and routes only the fix's nets.
read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
read_def $build/eco_connect.def
set block [ord::get_db_block]

set file [open $build/eco_nets.txt]
set fix_nets [split [string trim [read $file]] \n]
close $file

# HELD NETS
set held {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getName] in $fix_nets || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
puts "held nets: [llength $held], nets to route: [llength $fix_nets]"

# ROUTE
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# ANTENNAS
# A fix net that breaks the antenna rule gets the nearest free diode of a cluster on its pin nearest the
# violation, and the router runs again. New diodes are not placed, since the base layers are frozen.
set diode_masters [lmap {kind pattern} $spare_kinds {expr {$kind eq "diode" ? $pattern : [continue]}}]
for {set round 1} {$round <= 3} {incr round} {
  check_antennas -report_file $reports/eco_antennas_$round.txt
  set file [open $reports/eco_antennas_$round.txt]
  set text [read $file]
  close $file
  set bad_nets {}
  foreach line [split $text \n] {
    if {[regexp {^\s*Net\s*[:-]?\s*(\S+)} $line -> name] && $name in $fix_nets} {
      lappend bad_nets $name
    }
  }
  set bad_nets [lsort -unique $bad_nets]
  if {[llength $bad_nets] == 0} {
    if {[regexp {\S} $text]} {
      error "antenna report $reports/eco_antennas_$round.txt names no net of the fix"
    }
    break
  }
  if {$round == 3} {
    error "antenna violations remain on [join $bad_nets {, }]"
  }
  foreach name $bad_nets {
    set net [$block findNet $name]
    set best ""
    set best_distance 1e18
    foreach inst [$block getInsts] {
      if {![regexp $spare_cluster [$inst getName]] || [[$inst getMaster] getName] ni $diode_masters
          || [[$inst findITerm A] getNet] ne "NULL"} {
        continue
      }
      set box [$inst getBBox]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [$iterm getBBox]
        set away [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
        if {$away < $best_distance} {
          set best $inst
          set best_distance $away
        }
      }
    }
    if {$best eq ""} {
      error "no free diode left for $name"
    }
    $best setDoNotTouch 0
    [$best findITerm A] connect $net
    odb::dbWire_destroy [$net getWire]
    puts "antenna round $round: [$best getName] on $name"
  }
  global_route -verbose
  detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
}
puts "route violations: [drt::detailed_route_num_drvs]"

# Only the fix's nets are taken from this session, so the held shapes are dropped before the DEF is written.
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $build/eco_routed.def
