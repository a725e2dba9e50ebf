# SPARES
set spare_cluster {^(spare_?[A-Za-z]*[0-9]+)[_./]}   ;# the cluster's name in a spare's name
set spare_kinds {
  inv      sg13g2_inv_*
  nand2    sg13g2_nand2_*
  nor2     sg13g2_nor2_*
  a21oi    sg13g2_a21oi_*
  o21ai    sg13g2_o21ai_*
  mux2     sg13g2_mux2_*
  xor2     sg13g2_xor2_*
  register sg13g2_sdfrbp*
  diode    sg13g2_antennanp
}
if {[info exists ::env(SPARE_CLUSTER)]} {
  set spare_cluster $::env(SPARE_CLUSTER)
}

# NETLIST
set register_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set buffer_masters sg13g2_buf_*
set inverter_masters sg13g2_inv_*
set clock_gate_masters sg13g2_*lgcp_*
set net_prefix eco_
