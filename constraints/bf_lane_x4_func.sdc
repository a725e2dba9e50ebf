source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 9.765625 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Scan enable is low in functional operation, so the scan data pins and the clock gates' test enables are idle.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set inputs [get_ports {rst_n lane_id* out_shift* scan_in* sample_in_* weight_in_* beam_in_*}]
set outputs [get_ports {scan_out* beam_out_*}]
set forwarded [get_ports {sample_out_* weight_out_*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_load 0.05 $outputs
set_load 0.05 $forwarded
set outside [at_mean_arrival clk]

# SAMPLE BUS, WEIGHT BUS, BEAM CHAIN AND CONTROL IN
# Every port is registered inside the lane. Inputs may arrive half a cycle after the clock. A west lane takes the
# buses from the top's registers in the west column, about 0.5 mm away, and an east lane takes them from the west
# lane, so the one budget covers the longer wire.
set_input_delay {*}$outside -max 4.883 $inputs
set_input_delay {*}$outside -min 0.0 $inputs

# BEAM CHAIN AND SCAN OUT
# Beams and scan data leave within 30% of the cycle. An east lane's beams then have the rest for the wire to the
# output port in the east column, and a west lane's for the east lane's input budget.
set_output_delay {*}$outside -max 6.836 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# FORWARDED BUSES
# The sample and weight-write buses leave from the input registers and reach the east lane's input registers
# across the abutment with no wire between, so they must leave within 20% of the cycle. With the east lane's
# half-cycle input budget, the top may then clock the two lanes of a row up to 30% of the cycle apart.
set_output_delay {*}$outside -max 7.813 $forwarded
set_output_delay {*}$outside -min 0.0 $forwarded
