source flow/settings/common.tcl

# LIBRARIES
set bank_master RM_IHPSG13_2P_1024x32_c2_bm_bist
lappend lefs $kit/sg13g2_sram/lef/$bank_master.lef
foreach corner {slow fast typ} {
  lappend libs($corner) $kit/sg13g2_sram/lib/${bank_master}_$sram_corner($corner).lib
}

# FLOORPLAN
set bank_size {685.49 385.37}
set bank_gap 11.1
set bank_margin 4.0
set logic_channel 211.62
set core_inset {4.8 3.78}
lassign $bank_size bank_width bank_height
lassign $core_inset inset_x inset_y
set core_width [expr {2 * $bank_width + $bank_gap + 2 * $bank_margin}]
set core_height [expr {2 * $bank_height + $logic_channel + 2 * $bank_margin}]
set core [list $inset_x $inset_y [expr {$inset_x + $core_width}] [expr {$inset_y + $core_height}]]
set die [list 0 0 [expr {$core_width + 2 * $inset_x}] [expr {$core_height + 2 * $inset_y}]]
set macro_halo {20 6}               ;# rows kept clear beside and along a bank
set pin_layer Metal3
set pin_pitch 1.26                  ;# three Metal3 tracks

# POWER
set rail_width 0.44
set core_strap_layer TopMetal1
set core_strap_width 4.0
set core_strap_pitch 50.0
set core_strap_offset 20.0
# The straps are the only Metal5 over the banks, and no fill reaches into the lane, so their width sets the
# Metal5 density of the chip's 800 um windows over the lanes (at 2 um one read 24.8% against 25%).
set bank_strap_width 3.0
set bank_strap_pitch 16.0           ;# two straps of each net within a bank's 47 um supply pins

# PLACEMENT
set place_density 0.55
set capture_masters [list $bank_master]
set capture_distance 10.0          ;# from a read data pin to its register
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
# Metal2 and Metal3 keep more of their capacity, since the four banks' pin rows crowd the channel's edges and
# the words of the eastern banks cross it.
set route_layer_adjustments {Metal2 0.45 Metal3 0.3 Metal4 0.15 Metal5 0.15}
