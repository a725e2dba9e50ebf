source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Scan enable is high while the chains shift, and the clock gates pass every edge.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set inputs [get_ports {rst_n lane_id* out_shift* scan_in* sample_in_* weight_in_*}]
set outputs [get_ports {scan_out* beam_out_*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_load 0.05 $outputs

# SAMPLE BUS, WEIGHT BUS, BEAMS AND CONTROL
# Every port is registered inside the lane. Inputs may arrive half a cycle after the clock, because the top's
# bus registers reach both lanes' west edges over about 0.5 mm. Outputs must leave within 30% of the cycle,
# which leaves the rest for the wire to the output port in the east column.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 20.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 28.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
