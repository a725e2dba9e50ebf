source flow/settings/common.tcl

# LIBRARIES
set bank_master RM_IHPSG13_2P_1024x32_c2_bm_bist
lappend lefs $kit/sg13g2_sram/lef/$bank_master.lef
foreach corner {slow fast typ} {
  lappend libs($corner) $kit/sg13g2_sram/lib/${bank_master}_$sram_corner($corner).lib
}

# FLOORPLAN
set bank_instances {*u_bank0.* *u_bank1.*}   ;# bank 0 below the channel, bank 1 above
set bank_size {685.49 385.37}
set bank_margin 4.0
set logic_channel 211.62
set core_inset {4.8 3.78}
lassign $bank_size bank_width bank_height
lassign $core_inset inset_x inset_y
# The core is wider than a bank, because the lane logic fills about 60% of the channel's rows before the clock
# tree. Two lanes of this width abut in each row of the chip's core.
set core_width 710.4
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
# Metal5 density of the chip's windows over the lanes.
set bank_strap_width 3.0
set bank_strap_pitch 16.0           ;# two straps of each net within a bank's 47 um supply pins

# PLACEMENT
set place_density 0.65               ;# above the channel's own utilization
set capture_masters [list $bank_master]
set capture_distance 10.0          ;# from a read data pin to its register
set scan_enable {port scan_en}
set analog_ports {}
set picture_resolution 1.5              ;# um per pixel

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
set route_layer_adjustments {Metal2 0.45 Metal3 0.3 Metal4 0.15 Metal5 0.15}
