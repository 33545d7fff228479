# Inverurie-VTX build

include tools/tools.mk
.DEFAULT_GOAL := all

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR := build/flow
STAMPS := $(FLOW_DIR)/stamps
SDC := constraints/vtx.sdc
LANES ?= 6
# RTL in design.json's order, then any source that it does not list yet
RTL_LISTED := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL := $(RTL_LISTED) $(filter-out $(RTL_LISTED),$(wildcard rtl/*.sv))
NETLIST := $(FLOW_DIR)/synth/synth.v

export PLATFORM_DIR
export FLOW_DIR
export FLOW_SCRIPTS := flow
export SDC_FILE := $(SDC)
export SYNTH_NETLIST := $(NETLIST)

all: report

# Rewrite a stage's stamp only when the hashes of its inputs change, so that a stage is
# redone on new content and never on a date alone
define stamp
$(STAMPS)/$(1).sha: FORCE | $(2)
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) has new inputs"; fi
endef

# Synthesis
$(eval $(call stamp,synth,$(RTL) tools/synth.tcl $(SDC),LANES=$(LANES)))
$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(dir $@)
	@echo "synth: LANES=$(LANES)"
	SYNTH_TOP=inverurie_vtx SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC) SYNTH_OUT=$(dir $@) \
	  SYNTH_LANES=$(LANES) SIGNOFF_MODE=func $(SYNTHESIZE) > $(dir $@)synth.log 2>&1

# Layout stages, each from the previous stage's database
KIT := flow/kit.tcl $(SDC)
$(eval $(call stamp,1_floorplan,flow/floorplan.tcl $(KIT) $(NETLIST)))
$(eval $(call stamp,2_taps,flow/taps.tcl $(KIT) $(FLOW_DIR)/1_floorplan.odb))
$(eval $(call stamp,3_pdn,flow/pdn.tcl $(KIT) $(FLOW_DIR)/2_taps.odb))
$(eval $(call stamp,4_scan_swap,flow/scan_swap.tcl $(KIT) $(FLOW_DIR)/3_pdn.odb))
$(eval $(call stamp,5_global_place,flow/global_place.tcl $(KIT) $(FLOW_DIR)/4_scan_swap.odb))
$(eval $(call stamp,6_scan_stitch,flow/scan_stitch.tcl $(KIT) $(FLOW_DIR)/5_global_place.odb))
$(eval $(call stamp,7_place,flow/place.tcl $(KIT) $(LAYOUT_OPTIONS) $(FLOW_DIR)/6_scan_stitch.odb))
$(eval $(call stamp,7_spares,flow/spares.tcl $(KIT) $(FLOW_DIR)/7_place.odb))

$(FLOW_DIR)/1_floorplan.odb: $(STAMPS)/1_floorplan.sha
	$(LAYOUT) flow/floorplan.tcl > $(FLOW_DIR)/1_floorplan.log 2>&1
$(FLOW_DIR)/2_taps.odb: $(STAMPS)/2_taps.sha
	$(LAYOUT) flow/taps.tcl > $(FLOW_DIR)/2_taps.log 2>&1
$(FLOW_DIR)/3_pdn.odb: $(STAMPS)/3_pdn.sha
	$(LAYOUT) flow/pdn.tcl > $(FLOW_DIR)/3_pdn.log 2>&1
$(FLOW_DIR)/4_scan_swap.odb: $(STAMPS)/4_scan_swap.sha
	$(LAYOUT) flow/scan_swap.tcl > $(FLOW_DIR)/4_scan_swap.log 2>&1
$(FLOW_DIR)/5_global_place.odb: $(STAMPS)/5_global_place.sha
	$(LAYOUT) flow/global_place.tcl > $(FLOW_DIR)/5_global_place.log 2>&1
$(FLOW_DIR)/6_scan_stitch.odb: $(STAMPS)/6_scan_stitch.sha
	$(LAYOUT) flow/scan_stitch.tcl > $(FLOW_DIR)/6_scan_stitch.log 2>&1
$(FLOW_DIR)/7_place.odb: $(STAMPS)/7_place.sha
	$(LAYOUT) flow/place.tcl > $(FLOW_DIR)/7_place.log 2>&1

# Spare-cell groups in free sites after detailed placement, before the clock tree
$(FLOW_DIR)/7_spares.odb: $(STAMPS)/7_spares.sha
	$(LAYOUT) flow/spares.tcl > $(FLOW_DIR)/7_spares.log 2>&1
	@grep '^spares:' $(FLOW_DIR)/7_spares.log

# Placed timing, in a session of its own
$(eval $(call stamp,7_report,flow/report_place.tcl $(KIT) $(FLOW_DIR)/7_place.odb))
$(FLOW_DIR)/reports/7_place.slack: $(STAMPS)/7_report.sha
	$(LAYOUT) flow/report_place.tcl > $(FLOW_DIR)/7_report.log 2>&1
	@cat $@

# Stages behind placement, at the slow and the fast corner
CORNERS_KIT := flow/corners.tcl flow/bands.tcl $(SDC) $(LAYOUT_OPTIONS)
$(eval $(call stamp,8_cts,flow/cts.tcl $(CORNERS_KIT) $(FLOW_DIR)/7_spares.odb))
$(eval $(call stamp,8_shift_hold,flow/shift_hold.tcl $(CORNERS_KIT) $(FLOW_DIR)/8_cts.odb))
$(eval $(call stamp,9_groute,flow/groute.tcl $(CORNERS_KIT) $(FLOW_DIR)/8_shift_hold.odb))
$(eval $(call stamp,10_route,flow/route.tcl $(CORNERS_KIT) $(FLOW_DIR)/9_groute.odb))
$(eval $(call stamp,11_final,flow/final.tcl $(CORNERS_KIT) $(FLOW_DIR)/10_route.odb))
$(eval $(call stamp,11_gds,flow/gds_merge.py $(FLOW_DIR)/final.def))
$(eval $(call stamp,11_picture,flow/picture.tcl $(FLOW_DIR)/final.def))

$(FLOW_DIR)/8_cts.odb: $(STAMPS)/8_cts.sha
	$(LAYOUT) flow/cts.tcl > $(FLOW_DIR)/8_cts.log 2>&1
	@grep -h -E '^(worst|tns|clk (ss|ff))' $(FLOW_DIR)/reports/8_cts.slack $(FLOW_DIR)/reports/8_cts.clock

$(FLOW_DIR)/8_shift_hold.odb: $(STAMPS)/8_shift_hold.sha
	$(LAYOUT) flow/shift_hold.tcl > $(FLOW_DIR)/8_shift_hold.log 2>&1
	@grep -h -E '^(worst|tns)' $(FLOW_DIR)/reports/8_shift_hold.slack

$(FLOW_DIR)/9_groute.odb: $(STAMPS)/9_groute.sha
	$(LAYOUT) flow/groute.tcl > $(FLOW_DIR)/9_groute.log 2>&1
	@grep -h -E '^(worst|tns|edges)' $(FLOW_DIR)/reports/9_groute.slack $(FLOW_DIR)/reports/9_groute.overflow

# Route in detail only from a global route with no edge over capacity and setup within 35 ps (5% of the period)
ROUTE_SETUP_LIMIT := -35
$(FLOW_DIR)/10_route.odb: $(STAMPS)/10_route.sha
	@grep -q '^edges over capacity 0$$' $(FLOW_DIR)/reports/9_groute.overflow \
	  || { echo "route: the global route overflows"; exit 1; }
	@awk '/^worst slack max/ { found = 1; exit !($$4 >= $(ROUTE_SETUP_LIMIT)) } END { if (!found) exit 1 }' \
	  $(FLOW_DIR)/reports/9_groute.slack || { echo "route: setup at global route misses by more than 35 ps"; exit 1; }
	$(LAYOUT) flow/route.tcl > $(FLOW_DIR)/10_route.log 2>&1
	@echo "route: $$(cat $(FLOW_DIR)/reports/10_route.violations) violations"
	@grep -q '^0$$' $(FLOW_DIR)/reports/10_route.violations \
	  || { mv $@ $(FLOW_DIR)/10_route_failed.odb; echo "route: kept as 10_route_failed.odb"; exit 1; }
	@grep -h -E '^(worst|tns|clk (ss|ff))' $(FLOW_DIR)/reports/10_route.slack $(FLOW_DIR)/reports/10_route.clock

# Fill, final views, the GDS merge and the picture
$(FLOW_DIR)/11_final.odb: $(STAMPS)/11_final.sha
	$(LAYOUT) flow/final.tcl > $(FLOW_DIR)/11_final.log 2>&1
$(FLOW_DIR)/final.def: $(FLOW_DIR)/11_final.odb
$(FLOW_DIR)/final.gds: $(STAMPS)/11_gds.sha
	$(PYTHON_EXE) flow/gds_merge.py $(FLOW_DIR)/final.def $@ > $(FLOW_DIR)/11_gds.log 2>&1
	@tail -2 $(FLOW_DIR)/11_gds.log
runs/layout.png: $(STAMPS)/11_picture.sha
	QT_QPA_PLATFORM=offscreen PICTURE=$@ timeout 600 openroad -no_splash -gui flow/picture.tcl > $(FLOW_DIR)/11_picture.log 2>&1
	@grep '^picture: written' $(FLOW_DIR)/11_picture.log

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/1_floorplan.odb
taps: $(FLOW_DIR)/2_taps.odb
pdn: $(FLOW_DIR)/3_pdn.odb
scan_swap: $(FLOW_DIR)/4_scan_swap.odb
global_place: $(FLOW_DIR)/5_global_place.odb
scan_stitch: $(FLOW_DIR)/6_scan_stitch.odb
place: $(FLOW_DIR)/7_place.odb
spares: $(FLOW_DIR)/7_spares.odb
report: $(FLOW_DIR)/reports/7_place.slack
cts: $(FLOW_DIR)/8_cts.odb
shift_hold: $(FLOW_DIR)/8_shift_hold.odb
groute: $(FLOW_DIR)/9_groute.odb
route: $(FLOW_DIR)/10_route.odb
final: $(FLOW_DIR)/final.gds runs/layout.png

# Hand-off views, one mode or corner a session
# Each mode's constraints are written first, since both timing models come from the functional
# ones. The fast session waits for the slow one, so that the two never load the layout side by side.
VIEW_DIR := $(FLOW_DIR)/views
VIEW_MODES := func shift
$(FLOW_DIR)/final.v: $(FLOW_DIR)/11_final.odb
$(foreach mode,$(VIEW_MODES),$(eval $(call stamp,12_sdc_$(mode),flow/views_sdc.tcl flow/kit.tcl $(SDC) $(FLOW_DIR)/final.v)))

$(VIEW_DIR)/inverurie_vtx_%.sdc: $(STAMPS)/12_sdc_%.sha
	VIEW_MODE=$* $(LAYOUT) flow/views_sdc.tcl > $(FLOW_DIR)/12_sdc_$*.log 2>&1
	@grep '^views:' $(FLOW_DIR)/12_sdc_$*.log

VIEW_INPUTS := flow/views.tcl $(VIEW_DIR)/inverurie_vtx_func.sdc $(FLOW_DIR)/11_final.odb
$(eval $(call stamp,12_views_ss,$(VIEW_INPUTS)))
$(eval $(call stamp,12_views_ff,$(VIEW_INPUTS)))

$(VIEW_DIR)/inverurie_vtx_ss.lib: $(STAMPS)/12_views_ss.sha
	VIEW_CORNER=ss $(LAYOUT) flow/views.tcl > $(FLOW_DIR)/12_views_ss.log 2>&1
	@grep '^views:' $(FLOW_DIR)/12_views_ss.log
$(VIEW_DIR)/inverurie_vtx.lef $(VIEW_DIR)/inverurie_vtx.v $(VIEW_DIR)/inverurie_vtx_ss.spef: $(VIEW_DIR)/inverurie_vtx_ss.lib

$(VIEW_DIR)/inverurie_vtx_ff.lib: $(STAMPS)/12_views_ff.sha | $(VIEW_DIR)/inverurie_vtx_ss.lib
	VIEW_CORNER=ff $(LAYOUT) flow/views.tcl > $(FLOW_DIR)/12_views_ff.log 2>&1
	@grep '^views:' $(FLOW_DIR)/12_views_ff.log
$(VIEW_DIR)/inverurie_vtx_ff.spef: $(VIEW_DIR)/inverurie_vtx_ff.lib

VIEWS := $(FLOW_DIR)/final.gds $(VIEW_DIR)/inverurie_vtx.lef $(VIEW_DIR)/inverurie_vtx.v \
  $(VIEW_DIR)/inverurie_vtx_ss.lib $(VIEW_DIR)/inverurie_vtx_ff.lib \
  $(VIEW_DIR)/inverurie_vtx_ss.spef $(VIEW_DIR)/inverurie_vtx_ff.spef \
  $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/inverurie_vtx_$(mode).sdc)

# Hold the abstract to the floorplan targets, and read each mode's constraints in a fresh session
views: $(VIEWS)
	@mkdir -p $(FLOW_DIR)/reports
	CHECK_STAGE=lef CHECK_LEF=$(VIEW_DIR)/inverurie_vtx.lef \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/reports/check_lef.txt 2>&1 \
	  || { grep -E '^(FAIL|check)' $(FLOW_DIR)/reports/check_lef.txt; exit 1; }
	@grep -h -E '^[0-9]+ passed' $(FLOW_DIR)/reports/check_lef.txt
	for mode in $(VIEW_MODES); do \
	  CHECK_MODE=$$mode CHECK_SDC=$(VIEW_DIR)/inverurie_vtx_$$mode.sdc CHECK_NETLIST=$(VIEW_DIR)/inverurie_vtx.v \
	    openroad -no_splash -exit scripts/check_sdc.tcl > $(FLOW_DIR)/reports/check_sdc_$$mode.txt 2>&1 \
	    || { grep -E '^(FAIL|check)' $(FLOW_DIR)/reports/check_sdc_$$mode.txt; exit 1; }; \
	  grep -h -E '^[0-9]+ passed' $(FLOW_DIR)/reports/check_sdc_$$mode.txt; \
	done

# Checks of the views on bad inputs
test-views: views
	bash tests/floorplan/run_lef.sh
	bash tests/sdc/run.sh

.PHONY: views test-views

# Floorplan, scan and spare-cell targets on the placed design, spares included
check-floorplan: $(FLOW_DIR)/7_spares.odb
	CHECK_STAGE=floorplan CHECK_DEF=$(FLOW_DIR)/4_scan_swap.def \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/reports/check_floorplan.txt 2>&1 \
	  || { grep -E '^(FAIL|check)' $(FLOW_DIR)/reports/check_floorplan.txt; exit 1; }
	CHECK_STAGE=placed CHECK_DEF=$(FLOW_DIR)/7_spares.def \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/reports/check_placed.txt 2>&1 \
	  || { grep -E '^(FAIL|check)' $(FLOW_DIR)/reports/check_placed.txt; exit 1; }
	@grep -h -E '^[0-9]+ passed' $(FLOW_DIR)/reports/check_floorplan.txt $(FLOW_DIR)/reports/check_placed.txt

# Own tests
test: $(FLOW_DIR)/4_scan_swap.odb $(FLOW_DIR)/7_spares.odb
	bash tests/floorplan/run.sh
	bash tests/floorplan/run_spares.sh
	bash tests/checks/run.sh

# Sign-off of constraints and taps on the placed design
signoff-early: $(FLOW_DIR)/7_place.odb
	signoff run signoff/vtx.toml --early $(FLOW_DIR)/7_place.def --out build/signoff-early

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:

.PHONY: all synth floorplan taps pdn scan_swap global_place scan_stitch place spares report cts shift_hold groute route final check-floorplan test \
	signoff-early clean-flow FORCE

# Own checks on the routed block, next to a whole sign-off run
SIGNOFF_OUT ?= build/signoff/vtx
WORKLOAD_LOG ?= $(SIGNOFF_OUT)/bench/run.test=workload.log
LOOP_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
CHECKS_DIR := build/checks

check-vt: $(FLOW_DIR)/final.gds
	python3 scripts/check_vt.py $(FLOW_DIR)/final.v

check-sweeps:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_sweeps.py "$(WORKLOAD_LOG)" > $(CHECKS_DIR)/sweeps.txt; status=$$?; \
	  cat $(CHECKS_DIR)/sweeps.txt; exit $$status

# Excerpts of the loop paths and the sweep check for runs/, named by the commit they come from
RUN ?= $(shell git rev-parse --short HEAD)
excerpts:
	python3 scripts/excerpt_reports.py $(RUN) $(CHECKS_DIR)/loop $(CHECKS_DIR)/sweeps.txt runs

loop-report: $(FLOW_DIR)/final.gds
	@mkdir -p $(CHECKS_DIR)/loop
	for corner in SS FF; do \
	  LOOP_CORNER=$$corner LOOP_DEF=$(FLOW_DIR)/final.def LOOP_SPEF=$(LOOP_SPEF_DIR)/$$corner.spef LOOP_SDC=$(SDC) \
	    LOOP_OUT=$(CHECKS_DIR)/loop/$$corner.rpt openroad -no_splash -exit scripts/report_loop.tcl \
	    > $(CHECKS_DIR)/loop/$$corner.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)  ' $(CHECKS_DIR)/loop/$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Whole sign-off run, alone, then the own checks; RECORD=1 writes runs/signoff.csv
SIGNOFF_JOBS ?= 4
signoff-run: $(FLOW_DIR)/final.gds
	signoff run signoff/vtx.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(if $(RECORD),--record)

signoff:
	python3 scripts/ci_steps.py signoff

.PHONY: check-vt check-sweeps excerpts loop-report signoff-run signoff

# Model tests
model-test:
	python3 -m pytest -q model

# Unit benches of the RTL
unit-test:
	bash tests/unit/run.sh
	bash tests/unit/lane/run.sh
	bash tests/unit/recip/run.sh
	bash tests/unit/reduce/run.sh
	bash tests/unit/engine/run.sh

# Testbench runs from unknown start values, in the four-state simulator
bench4:
	THREADS=$(THREADS) bash tests/bench4/run.sh

# Testbench, coverage and mutants on the RTL by sign-off
signoff-function:
	signoff run signoff/vtx.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff-function

# Everything that continuous integration runs
ci:
	python3 scripts/ci_steps.py

.PHONY: model-test unit-test bench4 signoff-function ci

# Release 1.3: the patch on a copy of the sources, and the metal-only ECO of release 1.2's layout
# The copy is made afresh whenever the patch or a patched source changes. Every case's
# expected result is written again there by the patched model.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_DIR)/flow
ECO_PATCH := eco/release_1_3.patch
ECO_COPIED := rtl model tb doc tests/cases tests/extra design.json
ECO_INPUTS := $(ECO_PATCH) scripts/eco_copy.py $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' | sort)
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_LISTED))
ECO_NETLIST := $(ECO_DIR)/synth/synth.v

$(eval $(call stamp,eco_src,$(ECO_INPUTS)))
$(ECO_DIR)/design.json: $(STAMPS)/eco_src.sha
	python3 scripts/eco_copy.py $(ECO_PATCH) $(ECO_SRC) $@ $(ECO_COPIED)

$(ECO_RTL): $(ECO_DIR)/design.json
$(eval $(call stamp,eco_synth,$(ECO_DIR)/design.json $(ECO_RTL) tools/synth.tcl $(SDC),LANES=$(LANES)))
$(ECO_NETLIST): $(STAMPS)/eco_synth.sha
	@mkdir -p $(dir $@)
	SYNTH_TOP=inverurie_vtx SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(SDC) SYNTH_OUT=$(dir $@) \
	  SYNTH_LANES=$(LANES) SIGNOFF_MODE=func $(SYNTHESIZE) > $(dir $@)synth.log 2>&1

# The ECO itself, on release 1.2's routed database and chain list
$(eval $(call stamp,eco_layout,flow/eco.tcl $(CORNERS_KIT) $(FLOW_DIR)/11_final.odb $(FLOW_DIR)/reports/scan_chains.txt))
$(ECO_FLOW)/11_final.odb: $(STAMPS)/eco_layout.sha
	@mkdir -p $(ECO_FLOW)/reports
	ECO_BEFORE=1 ECO_BASE=$(FLOW_DIR)/11_final.odb ECO_BASE_CHAINS=$(FLOW_DIR)/reports/scan_chains.txt FLOW_DIR=$(ECO_FLOW) \
	  $(LAYOUT) flow/eco.tcl > $(ECO_FLOW)/eco_before.log 2>&1
	ECO_BASE=$(FLOW_DIR)/11_final.odb ECO_BASE_CHAINS=$(FLOW_DIR)/reports/scan_chains.txt FLOW_DIR=$(ECO_FLOW) \
	  $(LAYOUT) flow/eco.tcl > $(ECO_FLOW)/eco.log 2>&1
	@grep -E '^eco: ' $(ECO_FLOW)/eco.log
	@cat $(ECO_FLOW)/reports/eco_points.txt
	@grep -q '^0$$' $(ECO_FLOW)/reports/eco_route.violations || { echo "eco: router violations left"; exit 1; }
$(ECO_FLOW)/final.def $(ECO_FLOW)/final.v: $(ECO_FLOW)/11_final.odb
$(eval $(call stamp,eco_gds,flow/gds_merge.py $(ECO_FLOW)/final.def))
$(ECO_FLOW)/final.gds: $(STAMPS)/eco_gds.sha
	$(PYTHON_EXE) flow/gds_merge.py $(ECO_FLOW)/final.def $@ > $(ECO_FLOW)/gds.log 2>&1
	@tail -2 $(ECO_FLOW)/gds.log

# The ECO's views, one mode or corner a session, as release 1.2's
ECO_VIEW_DIR := $(ECO_FLOW)/views
$(ECO_VIEW_DIR)/inverurie_vtx_%.sdc: $(ECO_FLOW)/final.v flow/views_sdc.tcl
	VIEW_MODE=$* FLOW_DIR=$(ECO_FLOW) $(LAYOUT) flow/views_sdc.tcl > $(ECO_FLOW)/views_sdc_$*.log 2>&1
	@grep '^views:' $(ECO_FLOW)/views_sdc_$*.log
$(ECO_VIEW_DIR)/inverurie_vtx_ss.lib: $(ECO_VIEW_DIR)/inverurie_vtx_func.sdc $(ECO_FLOW)/11_final.odb flow/views.tcl
	VIEW_CORNER=ss FLOW_DIR=$(ECO_FLOW) $(LAYOUT) flow/views.tcl > $(ECO_FLOW)/views_ss.log 2>&1
	@grep '^views:' $(ECO_FLOW)/views_ss.log
$(ECO_VIEW_DIR)/inverurie_vtx_ff.lib: $(ECO_VIEW_DIR)/inverurie_vtx_ss.lib
	VIEW_CORNER=ff FLOW_DIR=$(ECO_FLOW) $(LAYOUT) flow/views.tcl > $(ECO_FLOW)/views_ff.log 2>&1
	@grep '^views:' $(ECO_FLOW)/views_ff.log

eco-src: $(ECO_DIR)/design.json
eco-synth: $(ECO_NETLIST)
eco-layout: $(ECO_FLOW)/final.gds $(ECO_NETLIST)
eco-views: $(ECO_VIEW_DIR)/inverurie_vtx_ff.lib $(ECO_VIEW_DIR)/inverurie_vtx_shift.sdc

ECO_SIGNOFF_OUT ?= build/signoff/vtx_eco
eco-signoff-run: eco-layout
	signoff run signoff/vtx_eco.toml -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT) $(if $(RECORD),--record)

# The patched sources' lock, design and testbench by sign-off, as CI runs them
eco-function: eco-src
	signoff run signoff/vtx_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff-eco-function

# Sign-off's DRC judges a draw of windows. Further draws for the ECO's wires, each in a folder of its
# own (make eco-drc-seed-1), and the share of the changed nets' wire that the judged windows drew
eco-drc-seed-%: eco-layout
	signoff run signoff/vtx_eco.toml --only drc --seed $* -j $(SIGNOFF_JOBS) --out build/signoff-eco-drc-seed$*
ECO_DRC_DIRS ?= $(ECO_SIGNOFF_OUT)/drc $(wildcard build/signoff-eco-drc-seed*/drc)
eco-drc-windows:
	@mkdir -p build/checks/eco
	$(PYTHON_EXE) scripts/eco_drc_windows.py $(ECO_FLOW)/final.def $(ECO_FLOW)/reports/eco_nets.txt $(ECO_DRC_DIRS) \
	  > build/checks/eco/drc_windows.txt; status=$$?; tail -1 build/checks/eco/drc_windows.txt; exit $$status

.PHONY: eco-src eco-synth eco-layout eco-views eco-signoff-run eco-function eco-drc-windows
