set level $::env(LEVEL)
source flow/settings/$level.tcl
source flow/corners.tcl
read_db $build/final.odb

# TIMING ON EXTRACTED WIRES
set ::clock_tree_built 1
source flow/modes.tcl
read_modes
foreach corner $corners {
  read_spef -corner $corner $build/final_$corner.spef
  foreach mode [array names mode_scenes] {
    read_spef -corner ${mode}_$corner $build/final_$corner.spef
  }
}

# FIX PATHS
# Every path through a net of the fix, in each mode at both corners.
set fix_nets {}
set file [open $build/eco_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  lappend fix_nets [get_nets -quiet [string map {\\ {}} $name]]
}
close $file
set report $reports/eco_fix_paths.txt
file delete -force $report
set summary {}
set scenes $corners
foreach mode [array names mode_scenes] {
  lappend scenes {*}$mode_scenes($mode)
}
foreach corner $scenes {
  foreach {delay kind} {max setup min hold} {
    set worst ""
    foreach net $fix_nets {
      if {$net eq ""} {
        continue
      }
      foreach path [find_timing_paths -through $net -path_delay $delay -corner $corner] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    report_checks -through [lmap net $fix_nets {expr {$net eq "" ? [continue] : $net}}] -path_delay $delay \
      -corner $corner -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
    lappend summary "$kind $corner [format %.3f $worst]"
  }
}
puts "fix paths, worst slack: [join $summary {, }]"
