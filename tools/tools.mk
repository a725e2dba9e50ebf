THREADS ?= 4

SYNTHESIZE = THREADS=$(THREADS) gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
SIMULATE = poppy sim

TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
EQUIVALENCE = tools/equiv.sh
