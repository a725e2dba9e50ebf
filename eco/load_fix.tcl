set level $::env(LEVEL)
source flow/settings/$level.tcl

# The spliced DEF becomes the fix's routed stage, which the flow's finish stage reads.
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

check_placement -verbose
write_db $build/6_route.odb
write_def $build/6_route.def
