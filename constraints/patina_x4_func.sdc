# CLOCKS
create_clock -name clk -period 9.765625 [get_ports clk]
create_clock -name in_clk -period 156.25 [get_ports in_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

# DIVIDED CLOCKS
# out_clk is clk divided by 8 in output_port (div_q[2]) and passed by an AND gate, which the output enable opens
# once the output is valid and test mode holds low. ts_clk is clk divided by 64 in sensor_if (divider_q[5])
# behind a gate that only test mode closes. While the gate is shut, out_clk only loses edges.
# Once the tree is built, each divided clock is created on its divider register and carried through its gate
# by a combinational copy, so that the gate has a clock on one input and its enable on the other. Until then
# they stay on the gate outputs. With the divider clocks present, the tree builder took the dividers' loads into
# the clk tree and built no tree behind the gates.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  # The output divider register.
  create_generated_clock -name out_clk_div -source [get_ports clk] -divide_by 8 [get_pins {u_output_port.position_q[2]$_DFF_PN0_/Q}]
  # The copy is combinational so that its latency runs from the divider through the gate, and not through the enable register.
  create_generated_clock -name out_clk -source [get_pins {u_output_port.position_q[2]$_DFF_PN0_/Q}] -master_clock out_clk_div -combinational [get_pins u_output_port.u_out_clk_gate.u_and/X]
  # The sensor divider register.
  create_generated_clock -name ts_clk_div -source [get_ports clk] -divide_by 64 [get_pins {u_sensor_if.divider_q[5]$_DFF_PN0_/Q}]
  # The sensor clock after its gate, combinational for the same reason.
  create_generated_clock -name ts_clk -source [get_pins {u_sensor_if.divider_q[5]$_DFF_PN0_/Q}] -master_clock ts_clk_div -combinational [get_pins u_sensor_if.u_ts_clk_hold.u_and/X]
} else {
  # The output clock on its gate, for placement and the tree.
  create_generated_clock -name out_clk -source [get_ports clk] -divide_by 8 [get_pins u_output_port.u_out_clk_gate.u_and/X]
  # The sensor clock on its gate, for placement and the tree.
  create_generated_clock -name ts_clk -source [get_ports clk] -divide_by 64 [get_pins u_sensor_if.u_ts_clk_hold.u_and/X]
}
# The forwarded copy of out_clk at its pin, against which the board samples out_data and out_frame.
create_generated_clock -name out_clk_pin -source [get_pins u_output_port.u_out_clk_gate.u_and/X] -master_clock out_clk -combinational [get_ports out_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The kit gives the analog pad the same arc at every corner, so it is derated as a typical-only view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sg13g2_IOPadAnalog]

# MODE
# Functional operation: test mode and scan enable are low, so the clock muxes pass the pad clocks, the reset
# synchronizers drive the resets and the clock holds pass the divided clocks.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk in_clk spi_sclk rst_n ping in_data* in_frame spi_cs_n spi_mosi}]
set_load 10.0 [get_ports {out_clk out_data* out_frame spi_miso irq}]

# CLK: WEST INPUTS ON IN_CLK
# The digitizer launches each word on the rising edge of in_clk, and the board takes up to 45% of its period.
set_input_delay -clock in_clk -max 70.313 [get_ports {in_data* in_frame}]
set_input_delay -clock in_clk -min 0.0 [get_ports {in_data* in_frame}]

# The pair word is held in the in_clk domain for two in_clk periods, and the core takes it once its toggle
# has passed a two-register synchronizer, so each path into clk is bounded by one core period.
set_max_delay 9.765 -ignore_clock_latency -from [get_clocks in_clk] -to [get_clocks clk]
# The held pair word and the toggle have no hold relation to clk, because the word is still when it is taken.
set_false_path -hold -from [get_clocks in_clk] -to [get_clocks clk]

# CLK: EAST OUTPUTS ON OUT_CLK
# The board samples out_data and out_frame on the rising edge of out_clk at its pin, with 40% of the period.
set_output_delay -clock out_clk_pin -max 31.25 [get_ports {out_data* out_frame}]
set_output_delay -clock out_clk_pin -min 0.0 [get_ports {out_data* out_frame}]

# The output registers load when div_q wraps to 0, four clk cycles before out_clk rises, and out_clk runs
# without gaps while the output is open. The assertion out_data_phase in output_port proves that out_data and
# out_frame change only four clk cycles before a rising out_clk, so setup is checked from the clk edge four
# cycles ahead of that edge.
set_multicycle_path -setup -start 4 -from [get_clocks clk] -to [get_clocks out_clk_pin]
# Hold is checked against the next load, four clk cycles after the rising out_clk edge. Loads come eight
# cycles apart and out_data_phase puts each one four cycles before a rise, and out_clk_with_word proves that
# the gate passes every rise that follows a load.
set_multicycle_path -hold -start 7 -from [get_clocks clk] -to [get_clocks out_clk_pin]

# OUT_CLK_DIV: OUTPUT GATE
# The timer infers a gating check only where the gated clock reaches a register, and out_clk reaches only its
# pad. The gate's enable, which opens with the output and closes when it closes, is therefore held to the same
# rule by two data checks at the gate: settled before out_clk_div rises and held until after it falls. The
# sensor's gate needs none, since its only other input is test mode, which is constant here.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  # Enable setup to the rising edge of the divided clock at the gate.
  set_data_check -rise_from [get_pins u_output_port.u_out_clk_gate.u_and/A] -to [get_pins u_output_port.u_out_clk_gate.u_and/B] -setup 0.0
  # Enable hold past the falling edge of the divided clock at the gate.
  set_data_check -fall_from [get_pins u_output_port.u_out_clk_gate.u_and/A] -to [get_pins u_output_port.u_out_clk_gate.u_and/B] -hold 0.0
  # A data check is timed on a single edge by default. The assertion burst_enable_phase in output_port proves
  # that the enable changes only on a clk edge with div_q[2] low in the cycles before and after it, so setup
  # is checked from the clk edge one cycle ahead of the rising edge. Hold is checked from the clk edge one
  # cycle after the falling edge, which is the data check's default and rests on the same assertion.
  set_multicycle_path -setup -start 1 -through [get_pins u_output_port.u_out_clk_gate.u_and/B] -to [get_clocks out_clk_div]
  # The layout flow's timer also infers a gating check here, whose hold it takes against the falling edge
  # after each launch. It is turned off, so that the flow repairs against the same checks as sign-off.
  set_disable_inferred_clock_gating [get_cells u_output_port.u_out_clk_gate.u_and]
}

# CLK: SENSOR ON TS_CLK
# sensor_if loads start at divider_q = 0, one clk cycle after ts_clk falls and 31 cycles before the rising
# edge that the sensor samples. The sensor model's assertion start_phase proves that start rises within
# 10 ns of the falling edge of its clock, and start_setup that it is still 20 ns before each rising edge, so
# setup is checked from the clk edge 30 cycles ahead of the sampling edge.
set_multicycle_path -setup -start 30 -from [get_clocks clk] -to [get_clocks ts_clk]
# start next changes 33 clk cycles after the sampling edge. Hold is checked against the falling edge of
# ts_clk, 32 cycles after it, and the sensor model's assertion start_hold checks the sensor's 5 ns hold.
set_multicycle_path -hold -start 61 -from [get_clocks clk] -to [get_clocks ts_clk]

# sensor_if takes result and done at divider_q = 0, 33 clk cycles after the rising edge of ts_clk that
# launched them and 31 cycles before the next, and setup is checked one cycle early, at 32. The assertion
# capture_phase in sensor_if, which every testbench run checks, proves that phase.
set_multicycle_path -setup -end 32 -from [get_clocks ts_clk] -to [get_clocks clk]
# Hold is checked against the capture 31 clk cycles before the launching edge (same capture_phase assertion).
set_multicycle_path -hold -end 62 -from [get_clocks ts_clk] -to [get_clocks clk]

# CLK: STATUS OUTPUT
# irq is a level that the host reads without a clock. The interface requires it to follow a register change
# within one clk cycle, so the path from its register to the pin is bounded by one core period.
set_max_delay 9.765 -ignore_clock_latency -to [get_ports irq]

# SPI_SCLK: SPI PORTS
# Mode 0: the host drives spi_mosi and spi_cs_n from the falling edge of spi_sclk and samples spi_miso on
# the rising edge, and the board takes 45% of the period each way. The chip has the rest of the half period
# plus the insertion delay of spi_sclk, which closes once the clock tree is built.
set_input_delay -clock spi_sclk -clock_fall -max 22.5 [get_ports {spi_mosi spi_cs_n}]
# Neither input moves before the falling edge, so each is held for half a period after the rising edge
# that samples it.
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max 22.5 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# SPI_SCLK: CROSSINGS
# The SPI request is a held word whose toggle passes a two-register synchronizer in clk, so each path into
# clk is bounded by one core period.
set_max_delay 9.765 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
# The held request has no hold relation to clk, because it is still when the core takes it.
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
# The response is a held word whose toggle passes a two-register synchronizer in spi_sclk, and the core's
# reset releases the spi_sclk registers while spi_sclk is still, so each path is bounded by one core period.
set_max_delay 9.765 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
# The held response and the reset release have no hold relation to spi_sclk, which toggles only within a frame.
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]

# ASYNCHRONOUS INPUTS
# ping is given a zero delay on clk only so that the first stage of its synchronizer is a clocked endpoint.
# The bound below replaces its setup check, and its hold check is cut.
set_input_delay -clock clk 0.0 [get_ports ping]

# rst_n and ping are asynchronous to every clock and enter through two-register synchronizers, so their paths
# are bounded by one core period.
set_max_delay 9.765 -ignore_clock_latency -from [get_ports {rst_n ping}]
# rst_n and ping have no hold relation to any clock, since each first passes a synchronizer.
set_false_path -hold -from [get_ports {rst_n ping}]
