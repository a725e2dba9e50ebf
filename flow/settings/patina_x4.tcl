source flow/settings/common.tcl

# LIBRARIES
# The lane's abstract is read in the copy whose input gate areas count on every layer (flow/lef_gate_area.py).
set views $::env(VIEWS)
set lane_views $build_root/bf_lane_x4
set history_master RM_IHPSG13_1P_512x32_c2_bm_bist
lappend lefs $kit/sg13g2_io/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef \
  $kit/sg13g2_sram/lef/$history_master.lef $views/temp_sensor.lef $lane_views/bf_lane_x4_antenna.lef
set io_corner(slow) slow_1p08V_3p0V_125C
set io_corner(fast) fast_1p32V_3p6V_m40C
set io_corner(typ) typ_1p2V_3p3V_25C
foreach corner {slow fast typ} {
  lappend libs($corner) $kit/sg13g2_io/lib/sg13g2_io_$io_corner($corner).lib \
    $kit/sg13g2_sram/lib/${history_master}_$sram_corner($corner).lib \
    $views/temp_sensor_$corner.lib $lane_views/bf_lane_x4_$corner.lib
}
lappend dont_use sg13g2_IOPad*

# FLOORPLAN
# The pad ring, seal ring margin and core ring are those of the two-lane chip, so each side of the die adds
# 332.16 um (west and east) or 332.64 um (south and north) to the core. The first placement of the RTL measured
# 3,139,662 um2 of standard cells of all levels, SRAMs and sensor, which fills 52% of a core of
# 2,449.92 x 2,464.56 um on the site and row grid.
set die {0 0 3114.24 3129.84}
set core {332.16 332.64 2782.08 2797.20}
# The bond pad's opening must lie 25 um inside the seal ring's Activ (36.4 um from the die edge) for wedge
# bonding, and starts 2.135 um inside the 70 um bond pad, so the I/O cells start at least 129.27 um in.
set io_offset 130.0
set io_depth 180.0
set bond_pad bondpad_70x70
set port_layer_name Metal5          ;# the top signal layer, on the pad pin and the bond pad
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
# Pads in placement order: west and east from south to north, north and south from west to east.
set pads(IO_WEST) {
  u_pad_in_clk u_pad_in_frame u_pad_in_data_0 u_pad_in_data_1 u_pad_in_data_2
  u_pad_west_iovdd0 u_pad_west_iovss0 u_pad_in_data_3 u_pad_in_data_4 u_pad_in_data_5
  u_pad_west_vdd u_pad_west_vss u_pad_in_data_6 u_pad_in_data_7 u_pad_in_data_8
  u_pad_west_iovdd1 u_pad_west_iovss1 u_pad_in_data_9 u_pad_in_data_10 u_pad_in_data_11
}
set pads(IO_EAST) {
  u_pad_out_clk u_pad_out_frame u_pad_out_data_0 u_pad_out_data_1 u_pad_out_data_2 u_pad_out_data_3
  u_pad_east_iovdd0 u_pad_east_iovss0 u_pad_out_data_4 u_pad_out_data_5 u_pad_out_data_6 u_pad_out_data_7
  u_pad_east_vdd u_pad_east_vss u_pad_out_data_8 u_pad_out_data_9 u_pad_out_data_10 u_pad_out_data_11
  u_pad_east_iovdd1 u_pad_east_iovss1 u_pad_out_data_12 u_pad_out_data_13 u_pad_out_data_14 u_pad_out_data_15
}
set pads(IO_NORTH) {
  u_pad_ts_avdd u_pad_ts_avss u_pad_north_iovdd0 u_pad_north_iovss0 u_pad_spi_sclk u_pad_spi_cs_n
  u_pad_spi_mosi u_pad_spi_miso u_pad_irq u_pad_north_vdd u_pad_north_vss
}
set pads(IO_SOUTH) {
  u_pad_south_iovdd0 u_pad_south_iovss0 u_pad_clk u_pad_rst_n u_pad_test_mode u_pad_scan_en
  u_pad_ping u_pad_south_vdd u_pad_south_vss
}
set lane_count 4
set east_column 230.0               ;# output_port and its channel, between the lanes and the core's east edge
set south_channel 20.0
set lane_seam 12.0                  ;# between the west and east lane of a row, for the wires across
set lane_channel 60.0               ;# between the two rows of lanes
set history_gap 200.0               ;# history logic and bus registers between the banks' pins and the lanes
set input_column 80.0               ;# input_port by the west pads
set sensor_margin 4.0               ;# between the sensor and the core's north edge
set sensor_halo 25.0
set sensor_east_clearance 1000.0    ;# least distance to the east pads
set macro_halo {20 6}
# Units placed in regions: the weight generator in the south of the west column, away from the sensor, the
# input port by the west pads, the SPI target and register file under the SPI pads, and the output port in
# the east column.
set generator_units {u_weight_gen}
set input_units {u_input_port}
set host_units {u_spi_target u_reg_file}
set output_units {u_output_port}
set spi_pads {u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso u_pad_irq}
set region_type INCLUSIVE
set region_density 0.5              ;# of the generator's cells in its region
set host_density 0.25               ;# of the SPI target's and register file's cells in theirs
set region_gap 20.0                 ;# routing channel between a region and the macros beside it

# POWER
set rail_width 0.44
# The pad rows snap to whole microns, which leaves 21.92 um between the core and the east I/O cells and
# 21.80 um to the north ones. Two 7 um rings 5 um apart and 2 um off the core stay outside the cells, and
# the 5 um keeps the wide TopMetal2 sides at the kit's spacing for long parallel lines.
set ring_width 7.0
set ring_spacing 5.0
set ring_core_offset 2.0
set topmetal1_strap {6.0 100.0 25.0}  ;# width, pitch, offset
set topmetal2_strap {6.0 100.0 25.0}
set history_strap {2.2 15.0 3.0}

# PLACEMENT
set place_density 0.5
set utilization_target 52.0         ;# cells of all levels, SRAMs and sensor over the core, at placement
set scan_enable {pin u_pad_scan_en p2c}
set analog_ports {ts_avdd ts_avss}  ;# the sensor's supply, which carries no timing
set picture_resolution 4.0

# SCAN
# Chains start at the west data pads and end at the east data pads, where test mode selects them.
set scan_heads {}
set scan_tails {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend scan_heads u_pad_in_data_$bit/p2c
  lappend scan_tails u_pad_out_data_$bit/c2p
}
set scan_partitions [list bf_lane_x4 $lane_views/scan_chains.txt]
set scan_controls {scan_en test_mode}
set scan_test_mode {u_pad_test_mode p2c}
set scan_tail_gates {sg13g2_and2_* {A B} sg13g2_nor2b_* B_N}  ;# output gates that test mode holds low, with their data pins
set scan_tail_mux sg13g2_mux2_1
set scan_column_width 60.0
set scan_head_clock in_clk            ;# the clock of the west data inputs
set scan_partition_clock clk         ;# the clock of the lanes' chains
set port_buffers {}                   ;# the pads drive the ports

# CLOCK TREE
set cts_max_skew 0.25
set early_clock_masters [list $history_master]
set cts_ndr root_only

# ROUTING
set antenna_blocks {bf_lane_x4}
set analog_blocks {temp_sensor}
set analog_pad_layer Metal2
set analog_pad_outer pad
set analog_net_suffix _sensor         ;# ts_avdd_sensor and ts_avss_sensor, named for the power sources
set analog_turn 10.0                  ;# from the pads' inner edge, outside the core ring's lower layers
set analog_overlap 1.0
set analog_width(Metal3) 1.0
set analog_width(Metal4) 1.0                ;# under the width that asks for two cuts
set analog_vias(pad) Via2_XX
set analog_vias(pin) Via3_XX
# Metal2 and Metal3 keep more of their capacity at the top, where the keep-out and the SRAMs narrow the core.
# Metal2 keeps 65%. The weight generator's region packs the taper read multiplexers, whose pins leave few
# Metal2 tracks in some gcells, and at 0.4 two such gcell edges stayed one track over once spares were added.
set route_layer_adjustments {Metal2 0.35 Metal3 0.45 Metal4 0.15 Metal5 0.15}
