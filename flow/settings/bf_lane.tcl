source flow/settings/common.tcl

# LIBRARIES
set bank_master RM_IHPSG13_2P_1024x32_c2_bm_bist
lappend lefs $kit/sg13g2_sram/lef/$bank_master.lef
foreach corner {slow fast typ} {
  lappend libs($corner) $kit/sg13g2_sram/lib/${bank_master}_$sram_corner($corner).lib
}

# FLOORPLAN
set die {0 0 720 1000}
set core {4.8 3.78 715.2 994.14}
set bank_margin 4.0                 ;# between a bank and the core edge
set macro_halo {20 6}               ;# rows kept clear beside and along a bank
set pin_layer Metal3
set pin_pitch 1.26                  ;# three Metal3 tracks

# POWER
set rail_width 0.44
set core_strap_layer TopMetal1
set core_strap_width 4.0
set core_strap_pitch 50.0
set core_strap_offset 20.0
set bank_strap_width 2.0
set bank_strap_pitch 16.0           ;# two straps of each net within a bank's 47 um supply pins

# PLACEMENT
set place_density 0.55
set scan_enable {port scan_en}
set analog_ports {}
set picture_resolution 1.0              ;# um per pixel

# SCAN
set scan_heads {scan_in[0] scan_in[1]}
set scan_tails {scan_out[0] scan_out[1]}
set scan_partitions {}
set scan_controls {scan_en}
set scan_column_width 20.0
set port_buffers {-inputs -outputs}

# CLOCK TREE
set cts_max_skew 0.15
set early_clock_masters [list $bank_master]

# ROUTING
# Metal3 keeps more of its capacity, since the banks' pin rows crowd the channel's edges (no overflow at
# global route, against one edge with the common values).
set route_layer_adjustments {Metal2 0.55 Metal3 0.45 Metal4 0.15 Metal5 0.15}
