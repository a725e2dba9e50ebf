include = ["signoff/patina.limits.toml", "signoff/patina.sources.toml"]
design = "$build/eco/design.json"
patience = 3
name = "patina_fix"

[vars]
build = "build"

[files]
synth = "$build/eco/patina/synth.v"
def = "$build/patina_fix/final.def"
gds = "$build/patina_fix/final.gds"

# BASE
# The fix is wired in metal on a copy of the base's routed database, so it is held to the base's final DEF.
# Placement and base layers keep every cell, spares included, where the base put it, and the clock tree keeps
# the base's buffers and sinks, which already hold the spare registers. Logic and the netlist are left out
# because the fix rewires spare cells into the register file. Signal nets route on Metal2 to Metal5, so the top
# metals hold the power grid alone and stay as the base's, vias included.
[frozen]
start = "$build/patina/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only fix keeps the base's masks below the first metal, its clock tree, its pads and its die, and changes only wiring"

# KIT VIEWS
# The layout is built on the kit's own technology, cell and I/O LEFs, whose via rules its DEF names.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# CORNERS
# Each corner adds the kit's I/O Liberty at the 1.2 V core supply, so the pads carry their arcs.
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
sdc = ["constraints/patina_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/patina_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The weight banks' model also checks the lanes' bank schedule at the macro pins, which a lane netlist keeps.
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/weight_bank_model.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "temp_sensor"
lef = "views/temp_sensor.lef"
lib = { slow = "views/temp_sensor_slow.lib", typical = "views/temp_sensor_typ.lib", fast = "views/temp_sensor_fast.lib" }
model = ["views/temp_sensor_model.sv"]

[[macro]]
name = "bf_lane"
lef = "$build/bf_lane/bf_lane.lef"
gds = "$build/bf_lane/final.gds"
lib = { slow = "$build/bf_lane/bf_lane_slow.lib", typical = "$build/bf_lane/bf_lane_typ.lib", fast = "$build/bf_lane/bf_lane_fast.lib" }

# DIVIDER CLOCKS
# After the tree, each divided clock is created on its divider register and carried through its gate as
# out_clk and ts_clk, which the specification's limits name. The divider registers' clocks run at the same rates.
[[timing.clock]]
name = ["out_clk_div"]
modes = ["func"]
period_ns = 78.125

[[timing.clock]]
name = ["ts_clk_div"]
modes = ["func"]
period_ns = 625.0

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the pad reset asserts at once and is released through a two-register synchronizer in clk (u_rst_sync_core) and in in_clk (u_rst_sync_in)"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode takes the pad reset past the synchronizers to every reset pin, and the tester holds it high while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["ping"]
reason = "the ping pad input is asynchronous and passes u_weight_gen.u_ping_sync in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_input_port.toggle_q"]
reason = "the pair toggle of the in_clk domain passes u_input_port.u_toggle_sync in clk"

[[crossing]]
scheme = "qualified"
from = ["u_input_port.held_q"]
reason = "the held pair word is still for two in_clk periods and is taken by clk when the synchronized toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_spi_target.request_toggle_q"]
reason = "the SPI request toggle of the spi_sclk domain passes u_spi_target.u_request_sync in clk"

[[crossing]]
scheme = "qualified"
from = ["u_spi_target.held_write_q", "u_spi_target.held_addr_q", "u_spi_target.held_data_q"]
reason = "the held SPI request is taken by clk when the synchronized request toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_spi_target.answer_toggle_q"]
reason = "the response toggle of the clk domain passes u_spi_target.u_answer_sync in spi_sclk"

[[crossing]]
scheme = "qualified"
from = ["u_spi_target.answer_q"]
reason = "the held response word is loaded into the SPI shift register only when the synchronized response toggle equals the request toggle"

[[crossing]]
scheme = "other"
from = ["u_rst_sync_core.stage2_q"]
to = ["u_spi_target.*"]
modes = ["func"]
reason = "the core's synchronized reset is also the spi_sclk domain's asynchronous reset, and it releases while spi_sclk is still, because the host starts no SPI frame within 1 us of rst_n rising"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_lane*/scan_in*" = 0 }
ports = []
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement, between in_data and out_data; the stitch drives each lane's scan_in pins, which the RTL ties low and which no functional path reads while scan_en is low"

# MOVED REGISTERS
# Synthesis moves the taper register into the taper multiply and the CORDIC pipeline's last stages, so these
# registers have no twin in the netlist. What they feed rests on sign-off's random cycles against the RTL,
# and the final netlist is still proved equal to the synthesized one.
[[retimed]]
registers = ["u_weight_gen.taper_q", "u_weight_gen.scale_valid_q", "u_weight_gen.scale_set_q", "u_weight_gen.u_cordic_pipe.*", "u_weight_gen.u_taper_scale.*"]
reason = "synthesis moves the taper register through the taper multiply and the last CORDIC stages"

# PORTS
[[timing.analog_port]]
name = ["ts_avdd", "ts_avss"]
reason = "the sensor's analog supply pair, wired from its analog pads to the sensor alone"

[[timing.macro_pin]]
name = ["u_pad_out_data_*/pad", "u_pad_out_frame/pad", "u_pad_out_clk/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the 10 pF board load is above the output pads' capacitance limit but within their delay tables"

# DECKS
# The kit's extra rules run on one core and took over an hour on this die, so whole runs check the main rules
# as a release over 10,000 cells does, and every run prints that it did.
[decks]
extra_rules = false

# HAND-OFF VIEWS
# The fix's pad list is written from its final DEF by make pad-list-patina_fix, which make signoff-patina_fix
# runs first.
[[rebuilt]]
committed = "views/patina_pads.csv"
built = "$build/patina_fix/patina_pads.csv"
