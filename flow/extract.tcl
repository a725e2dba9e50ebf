set level $::env(LEVEL)
source flow/settings/$level.tcl
source flow/corners.tcl

# LAYOUT
read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
read_def $build/final.def

# EXTRACTION
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
