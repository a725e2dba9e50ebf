include = "signoff/bf_lane.limits.toml"
design = "designs/bf_lane.json"

[vars]
build = "build"

[files]
synth = "$build/bf_lane/synth.v"
def = "$build/bf_lane/final.def"
gds = "$build/bf_lane/final.gds"

# KIT VIEWS
# The layout is built on the kit's own technology LEF, whose via rules its DEF names.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# CORNERS
# The lane has no pads, but the top's testbench, which tests it where it stands, needs the I/O cells' models,
# and each corner's I/O Liberty brings them.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bf_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bf_lane_shift.sdc"]

# PORT BUDGETS
# Every port is registered. Inputs may arrive half a cycle after the clock, for the wire from the top's bus
# registers to both lanes, and outputs leave within 30% of it, which leaves the rest for the wire to the output
# port.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 70.0]
driver = "sg13g2_buf_4"
load_ff = 50.0

# MACROS
# The weight banks' model also checks the lanes' bank schedule at the macro pins, which a lane netlist keeps.
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/weight_bank_model.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# The top's testbench tests the lane where it stands, so the top's other macros need their models here.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "temp_sensor"
lef = "views/temp_sensor.lef"
lib = { slow = "views/temp_sensor_slow.lib", typical = "views/temp_sensor_typ.lib", fast = "views/temp_sensor_fast.lib" }
model = ["views/temp_sensor_model.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# LANE BENCH
# The top's testbench sees the lane only through the chip's pins, where nothing of the lane shows in reset or in
# the first cycles after it. This bench drives the lane's own ports to check them there.
[[extra_bench]]
top = "bf_lane_tb"
files = ["tb/bf_lane_tb.sv"]
plusargs = ["+lane=0 +seed=1", "+lane=1 +seed=2"]
