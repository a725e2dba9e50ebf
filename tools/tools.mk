THREADS ?= 4

SYNTHESIZE = THREADS=$(THREADS) gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
SIMULATE = poppy sim
# Gate-level runs name their testbench's top module next, then its files and plusargs. The kit's SRAM models
# take their functional form, and cell timing is off because the netlists carry no delays.
SIMULATE_GATE = poppy sim -nospecify -DFUNCTIONAL --timescale 1ns/1ps --top

TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
EQUIVALENCE = tools/equiv.sh

# The layout tool's extractor drops every parasitic when a net's pins meet without a wire, as at the pads,
# whose bond pad, pad pin and port overlap. This option keeps the rest for the flow's own timing reports.
export EXTRACT_OPTIONS = -allow_connection_faults
