set level $::env(LEVEL)
source flow/settings/$level.tcl

# The spliced DEF becomes the fix's routed stage, which the flow's finish stage reads.
source eco/settings.tcl
read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
read_def $build/eco_spliced.def

# A DEF does not carry the base's supply rules, which the finish stage applies again.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground

# SPARES
# A DEF does not carry the hold on the spares either, so every spare that the fix left free gets it again.
set block [ord::get_db_block]
set file [open $build/eco_nets.txt]
set fix_nets [split [string trim [read $file]] \n]
close $file
set file [open $build/eco_spares.txt]
set used_spares [lmap line [split [string trim [read $file]] \n] {lindex $line 0}]
close $file
set diode_masters [lmap {kind pattern} $spare_kinds {expr {$kind eq "diode" ? $pattern : [continue]}}]
set held 0
foreach inst [$block getInsts] {
  if {![regexp $spare_cluster [$inst getName]] || [$inst getName] in $used_spares} {
    continue
  }
  set net [expr {[[$inst getMaster] getName] in $diode_masters ? [[$inst findITerm A] getNet] : "NULL"}]
  if {$net ne "NULL" && [$net getName] in $fix_nets} {
    continue
  }
  $inst setDoNotTouch 1
  incr held
}
puts "spares held again: $held"

check_placement -verbose
write_db $build/6_route.odb
write_def $build/6_route.def
