# CLOCK
# In test mode the clock muxes take every register to the clk pad, so clk is the only clock.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The kit gives the analog pad the same arc at every corner, so it is derated as a typical-only view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sg13g2_IOPadAnalog]

# MODE
# Scan shift: test mode and scan enable are high. Test mode holds out_clk and ts_clk low at the gates after
# their dividers, whose registers are scan data in this mode, so neither divided clock is created.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk in_clk spi_sclk rst_n ping in_data* in_frame spi_cs_n spi_mosi}]
set_load 10.0 [get_ports {out_clk out_data* out_frame spi_miso irq}]

# TESTER BUDGETS
# The tester drives the chain heads on in_data and samples the tails on out_data, with 45% of the period
# on the way in and 40% on the way out. The other inputs and outputs are held to the same budgets.
set_input_delay -clock clk -max 18.0 [get_ports {in_clk in_data* in_frame spi_sclk spi_cs_n}]
set_input_delay -clock clk -min 0.0 [get_ports {in_clk in_data* in_frame spi_sclk spi_cs_n}]
set_output_delay -clock clk -max 16.0 [get_ports {out_data* out_frame spi_miso irq}]
set_output_delay -clock clk -min 0.0 [get_ports {out_data* out_frame spi_miso irq}]

# SPI DATA INPUT
# spi_mosi carries no scan data, and the tester drives it from the falling edge of clk with the same 45%,
# as the SPI host does from spi_sclk. The SPI registers are clocked through the whole core tree and the
# clock mux in this mode, so a launch at the rising edge would need about 2.6 ns of hold cells on spi_mosi,
# which the functional window of the same pins cannot take.
set_input_delay -clock clk -clock_fall -max 18.0 [get_ports spi_mosi]
set_input_delay -clock clk -clock_fall -min 0.0 [get_ports spi_mosi]

# ASYNCHRONOUS INPUTS
# rst_n reaches every reset pin directly in test mode and ping enters through a synchronizer, and both are
# asynchronous to the tester's clock, so their paths are bounded by one core period.
set_max_delay 9.765 -ignore_clock_latency -from [get_ports {rst_n ping}]
# The tester holds rst_n high and ping low while the chains shift, so neither has a hold relation to clk.
set_false_path -hold -from [get_ports {rst_n ping}]
