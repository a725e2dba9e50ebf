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

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bf_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bf_lane_shift.sdc"]

# PORT BUDGETS
# Every port is registered. Inputs may arrive half a cycle after the clock and outputs leave within 30% of
# it, which leaves 20% of the cycle for the wires between lanes and between a lane and the top.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 70.0]
driver = "sg13g2_buf_4"
load_ff = 50.0

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# The top's testbench tests the lane where it stands, so the top's other macros need their models here.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "temp_sensor"
model = ["views/temp_sensor_model.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
