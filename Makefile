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
$(eval $(call stamp,1_floorplan,flow/floorplan.tcl flow/pins.txt $(KIT) $(NETLIST)))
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
$(eval $(call stamp,10_eco,flow/route_eco.tcl $(CORNERS_KIT) $(FLOW_DIR)/10_route.odb))
$(eval $(call stamp,11_final,flow/final.tcl $(CORNERS_KIT) $(FLOW_DIR)/10_eco.odb))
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

# Hold repair on the routed wires, with the touched nets routed again
$(FLOW_DIR)/10_eco.odb: $(STAMPS)/10_eco.sha
	$(LAYOUT) flow/route_eco.tcl > $(FLOW_DIR)/10_eco.log 2>&1
	@grep -h '^route eco:' $(FLOW_DIR)/10_eco.log
	@grep -q '^0$$' $(FLOW_DIR)/reports/10_eco.violations \
	  || { mv $@ $(FLOW_DIR)/10_eco_failed.odb; echo "route eco: kept as 10_eco_failed.odb"; exit 1; }
	@grep -h -E '^(worst|tns|clk (ss|ff))' $(FLOW_DIR)/reports/10_eco.slack $(FLOW_DIR)/reports/10_eco.clock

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
route_eco: $(FLOW_DIR)/10_eco.odb
final: $(FLOW_DIR)/final.gds runs/layout.png

# Hand-off views, one mode or corner a session
# Each mode's constraints are written first, since both timing models come from the functional
# ones. The fast session waits for the slow one, so that the two never load the layout side by side.
VIEW_DIR := $(FLOW_DIR)/views
VIEW_MODES := func_1500 func_1410 shift
$(FLOW_DIR)/final.v: $(FLOW_DIR)/11_final.odb
$(foreach mode,$(VIEW_MODES),$(eval $(call stamp,12_sdc_$(mode),flow/views_sdc.tcl flow/kit.tcl $(SDC) $(FLOW_DIR)/final.v)))

$(VIEW_DIR)/inverurie_vtx_%.sdc: $(STAMPS)/12_sdc_%.sha
	VIEW_MODE=$* $(LAYOUT) flow/views_sdc.tcl > $(FLOW_DIR)/12_sdc_$*.log 2>&1
	@grep '^views:' $(FLOW_DIR)/12_sdc_$*.log

VIEW_INPUTS := flow/views.tcl $(VIEW_DIR)/inverurie_vtx_func_1500.sdc $(FLOW_DIR)/11_final.odb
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
	signoff run signoff/vtx_1500.toml --early $(FLOW_DIR)/7_place.def --out build/signoff-early

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:

.PHONY: all synth floorplan taps pdn scan_swap global_place scan_stitch place spares report cts shift_hold groute route route_eco final check-floorplan test \
	signoff-early clean-flow FORCE

# Speed grades of the one layout: 1500 (666 ps, the layout's own) or 1410 (709 ps)
GRADE ?= 1500
ifeq ($(GRADE),1500)
GRADE_CONFIG := signoff/vtx_1500.toml
GRADE_PERIOD := 666
else ifeq ($(GRADE),1410)
GRADE_CONFIG := signoff/vtx.toml
GRADE_PERIOD := 709
else
$(error GRADE must be 1500 or 1410, not $(GRADE))
endif

# Own checks on the routed block, next to a whole sign-off run
SIGNOFF_OUT ?= build/signoff/$(basename $(notdir $(GRADE_CONFIG)))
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
	python3 scripts/excerpt_reports.py $(RUN) $(CHECKS_DIR)/sweeps.txt runs $(CHECKS_DIR)/loop_1500 $(CHECKS_DIR)/loop_1410

# The accumulator loop at SS and FF at one grade's period
LOOP_DIR := $(CHECKS_DIR)/loop_$(GRADE)
loop-report: $(FLOW_DIR)/final.gds
	@mkdir -p $(LOOP_DIR)
	for corner in SS FF; do \
	  LOOP_CORNER=$$corner LOOP_DEF=$(FLOW_DIR)/final.def LOOP_SPEF=$(LOOP_SPEF_DIR)/$$corner.spef LOOP_SDC=$(SDC) \
	    VTX_CLK_PERIOD_PS=$(GRADE_PERIOD) LOOP_OUT=$(LOOP_DIR)/$$corner.rpt openroad -no_splash -exit scripts/report_loop.tcl \
	    > $(LOOP_DIR)/$$corner.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)  ' $(LOOP_DIR)/$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Clock skew of clk at the registers at SS, on sign-off's parasitics
SKEW_LIMIT_PS := 45
SKEW_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
skew-report: $(FLOW_DIR)/final.gds
	@mkdir -p $(CHECKS_DIR)/skew
	SKEW_DEF=$(FLOW_DIR)/final.def SKEW_SPEF=$(SKEW_SPEF_DIR)/SS.spef SKEW_SDC=$(SDC) SKEW_CORNER=SS \
	  SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) SKEW_OUT=$(CHECKS_DIR)/skew/SS.rpt \
	  openroad -no_splash -exit scripts/report_skew.tcl > $(CHECKS_DIR)/skew/SS.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)  ' $(CHECKS_DIR)/skew/SS.log; exit $$status

# Whole sign-off run, alone, then the own checks; RECORD=1 writes runs/signoff.csv
SIGNOFF_JOBS ?= 4
signoff-run: $(FLOW_DIR)/final.gds
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(if $(RECORD),--record)

signoff:
	python3 scripts/ci_steps.py signoff

.PHONY: check-vt check-sweeps excerpts loop-report skew-report signoff-run signoff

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
