THREADS ?= 4

# The constraints source the sign-off command's SDC helper from its installed folder, and synthesis runs a
# sourced file only from a folder that it is given. Without it the source line fails, which synthesis only
# warns about (SDC-002), and every constraint that uses the helper is lost with it.
SYNTH_SDC_DIR = /opt/signoff
SYNTHESIZE = THREADS=$(THREADS) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
SIMULATE = poppy sim
# Gate-level runs name their testbench's top module next, then its files and plusargs. The kit's SRAM models
# take their functional form, and cell timing is off because the netlists carry no delays.
SIMULATE_GATE = poppy sim -nospecify -DFUNCTIONAL --timescale 1ns/1ps --top

TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
EQUIVALENCE = tools/equiv.sh
