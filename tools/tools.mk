# Tool commands

THREADS ?= 8

# Synthesis: gatesyn runs the script with its settings in the environment
SYNTHESIZE = SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl

# Layout: laypnr runs one stage script and exits
LAYOUT = laypnr -threads $(THREADS) -exit

# Versions, as the README records them
tool-versions:
	@gatesyn --version 2>&1 | head -1
	@laypnr -version 2>&1 | head -1

.PHONY: tool-versions
