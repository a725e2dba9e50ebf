set level $::env(LEVEL)
source flow/settings/$level.tcl
set corner $::env(CORNER)
set corners [list $corner]
source flow/corners.tcl
read_db $build/final.odb

# TIMING
# The tree is timed on sign-off's extraction of this corner. Derates are taken off, so that the figures are
# the tree's own delays and not the OCV margin that sign-off adds to them.
set ::clock_tree_built 1
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${level}_${mode}.sdc"}]
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
unset_timing_derate

# MACRO MASTERS
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macro_masters [$master getName] 1
  }
}

# REGISTERS AND CLOCK SOURCES
# The search for a clock's ports stops at registers and macros, so that it follows the clock and not the
# data that the clock's registers launch. A divider clock drives no register itself but the clock created
# at its gate, which counts as its sink.
set stops $macro_masters
foreach cell [all_registers -cells] {
  dict set stops [get_full_name $cell] 1
}
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict lappend clock_sources [get_full_name $source] [get_name $clock]
  }
}

# A forwarded or divided clock has no register. Its sinks are the ports, and the sources of other clocks,
# that its source drives through buffers, gates and pads.
proc driven_sinks {source_pin} {
  global stops clock_sources
  set block [ord::get_db_block]
  set start [$block findITerm $source_pin]
  if {$start eq "NULL"} {
    return [list [expr {[$block findBTerm $source_pin] eq "NULL" ? {} : [list $source_pin]}] {}]
  }
  set ports {}
  set clocks {}
  set front [list $start]
  set seen {}
  while {[llength $front] > 0} {
    set next {}
    foreach iterm $front {
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
      }
      foreach load [$net getITerms] {
        if {[$load isOutputSignal] || [$load getSigType] in {POWER GROUND}} {
          continue
        }
        set inst [$load getInst]
        # The database escapes brackets in instance names, and the timer does not.
        set inst_name [string map {\\ ""} [$inst getName]]
        if {[dict exists $stops $inst_name] || [dict exists $stops [[$inst getMaster] getName]]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] || ([$other getIoType] eq "INOUT" && [$other getSigType] eq "SIGNAL")} {
            set pin_name "$inst_name/[[$other getMTerm] getName]"
            if {[dict exists $clock_sources $pin_name]} {
              lappend clocks {*}[dict get $clock_sources $pin_name]
            }
            lappend next $other
          }
        }
      }
    }
    set front $next
  }
  return [list [lsort -unique $ports] [lsort -unique $clocks]]
}

# SINKS AND ARRIVALS
# A register counts for the clocks that reach its clock pin here, since the clock muxes are set by case
# analysis. A clock that reaches no register or macro must be forwarded to an output port.
set report $reports/clock_tree_${mode}_$corner.txt
set out [open $report w]
puts $out "clock tree of $level, mode $mode, corner $corner, constraints $sdc, parasitics $::env(SPEF), no derates"
puts $out [format "%-12s %9s %7s %9s %9s %9s %9s %9s" clock registers macros "min ns" "mean ns" "max ns" "skew ns" \
  "slew ns"]
set failed {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set macros {}
  set slews {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[lsearch -exact [lmap one [get_property $pin clocks] {get_name $one}] $name] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend slews [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
    if {[dict exists $macro_masters [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend macros [list [get_full_name $pin] $arrival [get_property $pin slew_max_rise]]
    } else {
      lappend registers $arrival
    }
  }
  set ports {}
  set derived {}
  if {[llength $registers] + [llength $macros] == 0} {
    foreach source [get_property $clock sources] {
      lassign [driven_sinks [get_full_name $source]] driven clocks
      foreach port $driven {
        if {[get_property [get_ports $port] direction] eq "output"} {
          lappend ports [list $port [get_property [get_ports $port] arrival_max_rise] \
            [get_property [get_ports $port] slew_max_rise]]
        }
      }
      lappend derived {*}[lsearch -all -inline -not -exact $clocks $name]
    }
  }
  if {[llength $registers] + [llength $macros] + [llength $ports] + [llength $derived] == 0} {
    lappend failed $name
    continue
  }

  if {[llength $registers] > 0} {
    set sorted [lsort -real $registers]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts $out [format "%-12s %9d %7d %9.3f %9.3f %9.3f %9.3f %9.3f" $name [llength $registers] [llength $macros] \
      $low $mean $high [expr {$high - $low}] [tcl::mathfunc::max {*}$slews]]
  } elseif {[llength $slews] > 0} {
    puts $out [format "%-12s %9d %7d %9s %9s %9s %9s %9.3f" $name 0 [llength $macros] - - - - \
      [tcl::mathfunc::max {*}$slews]]
  } else {
    puts $out [format "%-12s %9d %7d %9s %9s %9s %9s %9s" $name 0 [llength $macros] - - - - -]
  }
  foreach entry [concat $macros $ports] {
    lassign $entry pin arrival slew
    puts $out [format "  %-40s arrival %.3f ns, slew %.3f ns" $pin $arrival $slew]
  }
  foreach other $derived {
    puts $out "  drives clock $other"
  }
}
close $out

if {[llength $failed] > 0} {
  error "clocks without sinks: $failed"
}
puts "wrote $report"
