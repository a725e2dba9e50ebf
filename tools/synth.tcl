set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

# LIBRARIES
# The standard cells come first, since the first Liberty file sets the units.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
set_dont_use -quiet {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_sighold sg13g2_lgcp_1}

# REGISTERS
# Registers stay one for one with the RTL, so that sign-off's checks can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
foreach dir $::env(SYNTH_INCLUDE) {
  read_rtl -include $dir
}
foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_FILES)

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Instantiated clock gates, clock muxes and clock holds carry generated clocks or test control, so they stay as written.
set wrapped [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_slgcp_* || ref_name =~ sg13g2_mux2_* || ref_name =~ sg13g2_and2_*"]
if {[llength $wrapped] > 0} {
  set_dont_touch $wrapped
}

file delete -force $::env(SYNTH_STAGES)
synthesize -stages $::env(SYNTH_STAGES)
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_checks.txt
write_netlist $::env(SYNTH_NETLIST)
