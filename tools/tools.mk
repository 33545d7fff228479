# Tool commands

THREADS ?= 8

# Synthesis: gatesyn runs the script with its settings in the environment
SYNTHESIZE = SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl

# Layout: laypnr runs one stage script and exits
LAYOUT = laypnr -threads $(THREADS) -exit

# Layout options of its own, which the stages behind placement read from this hook
export LAYOUT_OPTIONS := tools/layout_options.tcl

# Versions, as the README records them
tool-versions:
	@gatesyn --version 2>&1 | head -1
	@laypnr -version 2>&1 | head -1

.PHONY: tool-versions

# Checks on the last netlist of the flow: CHECK_STAGE=final CHECK_TARGET=final for the routed one
CHECK_DIR := build/checks
CHECK_STAGE ?= 7_place
CHECK_TARGET ?= place
CHECK_NETLIST = $(CHECK_DIR)/netlist/$(CHECK_STAGE).v

# Write the netlist of the last stage from its DEF
check-netlist: $(CHECK_TARGET)
	@mkdir -p $(CHECK_DIR)/netlist
	@echo "netlist: $(FLOW_DIR)/$(CHECK_STAGE).def to $(CHECK_NETLIST)"
	@NETLIST_DEF=$(FLOW_DIR)/$(CHECK_STAGE).def NETLIST_OUT=$(CHECK_NETLIST) \
	  openroad -no_splash -exit -threads $(THREADS) scripts/write_netlist.tcl > $(CHECK_DIR)/netlist/$(CHECK_STAGE).log 2>&1 \
	  || { tail -5 $(CHECK_DIR)/netlist/$(CHECK_STAGE).log; exit 1; }

# Equivalence of that netlist with the RTL by eqcheck, then the same check on a netlist with one gate changed
equivalence: check-netlist
	RTL="$(RTL)" SDC=$(SDC) LANES=$(LANES) THREADS=$(THREADS) bash tools/equivalence.sh $(CHECK_NETLIST) $(CHECK_DIR)/equiv
	RTL="$(RTL)" SDC=$(SDC) LANES=$(LANES) THREADS=$(THREADS) bash tests/equiv/run.sh $(CHECK_NETLIST)

# Scan shift through every chain of that netlist in Verilator, then with one chain cut
scan-sim: check-netlist
	THREADS=$(THREADS) bash tests/scan/run.sh $(CHECK_NETLIST) $(FLOW_DIR)/reports/scan_chains.txt $(CHECK_DIR)/scan

# Scan shift through a netlist copy with one chain cut, which must fail (a build of its own)
scan-sim-cut: check-netlist
	THREADS=$(THREADS) bash tests/scan/cut_netlist.sh $(CHECK_NETLIST) $(FLOW_DIR)/reports/scan_chains.txt

# Four-state reset run of the RTL and the synthesized netlist by poppy, then of an RTL with a reset removed
xprop-sim: synth
	RTL="$(RTL)" THREADS=$(THREADS) bash tests/xprop/run.sh $(NETLIST)

.PHONY: check-netlist equivalence scan-sim scan-sim-cut xprop-sim
