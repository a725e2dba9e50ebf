set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build_root $::env(BUILD_ROOT)
set build $build_root/$level
set reports $build/reports
file mkdir $reports

# LIBRARIES
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
set corners {slow fast}
set libs(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set libs(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set libs(typ) [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set sram_corner(typ) typ_1p20V_25C
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# FLOORPLAN
set site CoreSite
set cell_x_pitch 0.48
set cell_y_pitch 0.42

# ROUTING
set signal_layers Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# PLACEMENT
set scan_swap {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set tie_low {sg13g2_tielo L_LO}
set tie_cells {sg13g2_tielo sg13g2_tiehi}
set capture_masters {}              ;# macros whose outputs each drive one register at the pin
set max_fanout 8                    ;# the library's limit, which binds clock nets too

# SCAN
set scan_port_buffer sg13g2_buf_*
set scan_first_stage {*stage1_q*}   ;# first register of a synchronizer or reset synchronizer
set scan_head_clock ""
set scan_partition_clock ""

# SPARE CELLS
set spare_prefix spare
set spare_cells {
  inv sg13g2_inv_2 2
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 1
  mux2 sg13g2_mux2_1 1
  xor2 sg13g2_xor2_1 1
  reg sg13g2_sdfrbpq_1 2
  diode sg13g2_antennanp 2
  tiehi sg13g2_tiehi 1
  tielo sg13g2_tielo 1
}
# Inputs tied high, so that the two tie cells share the loads. Every other input is tied low.
set spare_high {nand2 * a21oi * mux2 * reg RESET_B}
set spare_reach 250.0               ;# from every own register to the nearest cluster
set spare_area_share 0.015          ;# of the level's own standard-cell area

# CLOCK TREE
set cts_cluster_size 8              ;# the library's fanout limit
set cts_max_slew 0.15               ;# sign-off's clock pin slew limit at the typical corner
set early_clock_buffer sg13g2_buf_4
set cts_ndr half                    ;# tree levels with double spacing
set clock_input_delays {}           ;# instance, pin and delay cells in front of it
set setup_margin 0.05
set hold_margin 0.1                 ;# hold into the SRAMs' pins needs this much at the fast corner
# Scan shift joins the functional mode once the tree is built, so that its reset paths and the chain heads
# are repaired too. The tree itself is built for the functional clocks alone.
set timing_modes [list func $build/synth.sdc shift constraints/${level}_shift.sdc]

# ROUTING
set route_layer_adjustments $layer_adjustments
set route_iterations 100            ;# rounds against overflow, without the early end on small gains
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set analog_blocks {}
set antenna_blocks {}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
