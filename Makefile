# ==============================================================================
# Makefile    Build of the read splitter from RTL to sign-off
# ==============================================================================

include tools/tools.mk

SHELL := /bin/bash

TOP      := read_splitter
BUILD    := build
PLATFORM := $(BUILD)/platform
KIT      := $(FLOW_HOME)/platforms/asap7
SIGNOFF  := signoff/$(TOP).toml

# Checks of the bench that every landing runs
BENCH_CHECKS := lock,design,bench,mutants

RTL := rtl/rs_pkg.sv $(filter-out rtl/rs_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Layout scripts find the derived platform here. The free scan enable lets
# the flow time and repair the shift paths in functional mode.
export PLATFORM_DIR := $(PLATFORM)
export BUILD_DIR    := $(BUILD)
LAYOUT_ENV := RS_SCAN_FREE=1 LAYOUT_HOOKS=$(LAYOUT_HOOKS)

.DELETE_ON_ERROR:
.PHONY: all stack synth floorplan pdn place cts route final gds gds-check vt-check clock-check scan-shift reset-check reset-sweep power-sources own-checks signoff report stage-check floorplan-check views views-check worst-paths hold-compare hold-cells picture early prove bench cover model ci clean FORCE

all: place

# ------------------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------------------

# A stage runs again when the content of its inputs changes, never for a date
# alone. Its stamp holds a hash of the inputs and of the tool's version, and
# is rewritten only when that hash changes: $(call stamp,NAME,FILES,COMMAND)
define stamp
@mkdir -p $(BUILD)/stamps
@{ sha256sum $(2) && $(3); } | sha256sum > $(BUILD)/stamps/$(1).new
@if cmp -s $(BUILD)/stamps/$(1).new $(BUILD)/stamps/$(1); then \
  rm $(BUILD)/stamps/$(1).new; \
else \
  mv $(BUILD)/stamps/$(1).new $(BUILD)/stamps/$(1); \
fi
endef

FORCE:

# ------------------------------------------------------------------------------
# Seven-metal stack
# ------------------------------------------------------------------------------

STACK_INPUTS := flow/stack/derive_stack.tcl \
  $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(KIT)/setRC.tcl \
  $(KIT)/rcx_patterns.rules \
  $(KIT)/openRoad/make_tracks.tcl \
  $(KIT)/KLayout/asap7.lyt \
  $(KIT)/KLayout/asap7.lyp

STACK_FILES := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM)/setRC.tcl \
  $(PLATFORM)/rcx_patterns.rules \
  $(PLATFORM)/openRoad/make_tracks.tcl

stack: $(PLATFORM)/STACK_MANIFEST.txt

$(BUILD)/stamps/stack: $(STACK_INPUTS) FORCE
	$(call stamp,stack,$(STACK_INPUTS),echo 'puts [info patchlevel]' | tclsh)

$(PLATFORM)/STACK_MANIFEST.txt: $(BUILD)/stamps/stack
	tclsh flow/stack/derive_stack.tcl $(KIT) $(PLATFORM)

$(STACK_FILES): $(PLATFORM)/STACK_MANIFEST.txt

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_LIBS := $(foreach flavour,LVT SLVT,$(foreach part,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(part)_$(flavour)_SS_nldm_*))) \
  $(addprefix $(KIT)/lib/NLDM/, fakeram_256x128.lib fakeregfile_128x64.lib fakeregfile_64x64.lib)

SYNTH_INPUTS  := $(RTL) tools/synth.tcl constraints/func.sdc $(STACK_FILES) $(SYNTH_LIBS)
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v

synth: $(SYNTH_NETLIST)

$(BUILD)/stamps/synth: $(SYNTH_INPUTS) FORCE
	$(call stamp,synth,$(SYNTH_INPUTS),$(SYNTH_VERSION))

$(SYNTH_NETLIST): $(BUILD)/stamps/synth
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	$(SYNTHESIZE) $(PLATFORM) $@ $(BUILD)/synth $(SYNTH_THREADS) $(RTL) 2>&1 | tee $(BUILD)/synth/synth.log; \
	  test $${PIPESTATUS[0]} -eq 0

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# Each stage reads the database of the stage before it and writes its own
# database and DEF as build/STAGE/read_splitter.odb and .def. Every stage
# depends on all stage scripts, since they share their settings; the report
# and picture scripts change no stage.
FLOW_SCRIPTS := $(addprefix flow/,settings.tcl scan.tcl floorplan.tcl pdn.tcl place.tcl cts.tcl route.tcl final.tcl)
STAGE_INPUTS := $(FLOW_SCRIPTS) $(LAYOUT_HOOKS) constraints/func.sdc $(STACK_FILES)

stage_db  = $(BUILD)/$(1)/$(TOP).odb
stage_def = $(BUILD)/$(1)/$(TOP).def

# $(call layout_stage,STAGE,INPUT)
define layout_stage
$(1): $(call stage_def,$(1))

$(BUILD)/stamps/$(1): $(2) $(STAGE_INPUTS) FORCE
	$$(call stamp,$(1),$(2) $(STAGE_INPUTS),$(LAYOUT_VERSION))

$(call stage_db,$(1)) $(call stage_def,$(1)) &: $(BUILD)/stamps/$(1)
	mkdir -p $(BUILD)/$(1)
	$(LAYOUT_ENV) $(LAYOUT) -log $(BUILD)/$(1)/$(1).log flow/$(1).tcl
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST)))
$(eval $(call layout_stage,pdn,$(call stage_def,floorplan)))
$(eval $(call layout_stage,place,$(call stage_def,pdn)))
$(eval $(call layout_stage,cts,$(call stage_def,place)))
$(eval $(call layout_stage,route,$(call stage_def,cts)))
$(eval $(call layout_stage,final,$(call stage_def,route)))

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

GDS       := $(BUILD)/final/$(TOP).gds
CELL_GDS  := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

gds: $(GDS)

$(GDS): $(call stage_def,final) flow/stream.py
	python3 flow/stream.py $< $@ --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(FLOORPLAN_LEFS) --cells $(CELL_GDS)

# Nothing above M7 in the GDS; a GDS with an M8 shape must fail
gds-check: $(GDS)
	python3 flow/check_gds_layers.py $(GDS) --kit-tech $(KIT)/KLayout/asap7.lyt
	python3 tests/cases/make_bad_gds.py $(BUILD)/final/bad_layers.gds
	! python3 flow/check_gds_layers.py $(BUILD)/final/bad_layers.gds --kit-tech $(KIT)/KLayout/asap7.lyt > $(BUILD)/final/gds_check_bad.txt

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Constraints and taps before routing, on the placed DEF by default
EARLY_INPUT ?= $(call stage_def,place)

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF) --early $(EARLY_INPUT) --out $(BUILD)/signoff/early -j 4

# The last netlist that the flow has written, against the RTL
EQUIV_NETLIST ?= $(firstword $(wildcard $(BUILD)/final/$(TOP).v $(BUILD)/place/$(TOP).v) $(SYNTH_NETLIST))

prove: $(SYNTH_NETLIST)
	$(PROVE) $(EQUIV_NETLIST) $(BUILD)/synth/hints $(BUILD)/prove $(PLATFORM) $(EQUIV_THREADS) $(RTL)

bench: $(PLATFORM)/STACK_MANIFEST.txt
	signoff run $(SIGNOFF) --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench -j 4

# Timing, constraints, supplies and macros of the placed design, held to zero
# slack unless flow/pending lists the figure
report: $(call stage_def,place)
	REPORT_STAGE=place $(LAYOUT) -log $(BUILD)/place/report.log flow/report.tcl

stage-check: report
	python3 flow/check_stage.py $(BUILD)/place/timing.rpt flow/pending
	! python3 flow/check_stage.py tests/cases/stage_report_bad.rpt flow/pending > $(BUILD)/place/stage_check_bad.txt

# Outline, keep-outs, pins, macros, chains and layers against the targets
FLOORPLAN_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM)/lef/fakeram_256x128.lef \
  $(PLATFORM)/lef/fakeregfile_128x64.lef \
  $(PLATFORM)/lef/fakeregfile_64x64.lef

floorplan-check: $(call stage_def,place)
	python3 flow/check_floorplan.py $(call stage_def,floorplan) $(call stage_def,place) --lef $(FLOORPLAN_LEFS)
	! python3 flow/check_floorplan.py tests/cases/check_floorplan_bad.def tests/cases/check_floorplan_bad.def --lef $(FLOORPLAN_LEFS) > $(BUILD)/place/floorplan_check_bad.txt
	grep -q "^FAIL  pin sides .* 2 on a wrong side, 0 unplaced, 1 with no side" $(BUILD)/place/floorplan_check_bad.txt

# SLVT share of the logic cells in the final layout; a small DEF over the
# share must fail
vt-check: $(call stage_def,final)
	! python3 flow/check_vt.py tests/cases/check_vt_bad.def $(FLOORPLAN_LEFS) > $(BUILD)/final/vt_check_bad.txt
	grep -q "^FAIL  SLVT share  30.0% of 10 cells" $(BUILD)/final/vt_check_bad.txt
	python3 flow/check_vt.py $(call stage_def,final) $(FLOORPLAN_LEFS)

# Insertion delay, skew and clock-path slew of core_clk at every corner and
# mode of the routed layout; a tightened run must fail on all three
FINAL_NETLIST := $(BUILD)/final/$(TOP).v
FINAL_SPEF    := $(BUILD)/final/$(TOP).spef
CLOCK_JOBS    := 3

clock-check: $(call stage_def,final)
	! python3 flow/check_clocks.py --netlist $(FINAL_NETLIST) --spef $(FINAL_SPEF) --corners SS --sdc constraints/func.sdc \
	  --extra-sdc tests/cases/check_clocks_tight.sdc --insertion-limit 200 --skew-limit 20 \
	  --out $(BUILD)/final/clocks_bad > $(BUILD)/final/clock_check_bad.txt
	grep -q "^      insertion " $(BUILD)/final/clock_check_bad.txt
	grep -q "^      skew " $(BUILD)/final/clock_check_bad.txt
	grep -q "over the 5.0 ps clock-path slew limit" $(BUILD)/final/clock_check_bad.txt
	python3 flow/check_clocks.py --netlist $(FINAL_NETLIST) --spef $(FINAL_SPEF) --jobs $(CLOCK_JOBS) --out $(BUILD)/final/clocks \
	  --pending flow/pending

# Shift through every scan chain of the final netlist, and a four-state run
# of the RTL and the netlist in which no one-bit output may be unknown after
# reset. Each check also runs faulty copies that it must catch.
CHECK_CHAINS := $(BUILD)/cts/$(TOP).scan
SIM_MODELS   := tb/cells/ICGx1_ASAP7_75t_L.v $(sort $(wildcard tb/macros/*.v))

scan-shift: $(call stage_def,final)
	python3 tests/scan/scan_shift.py --simulate "$(SIMULATE_GATES)" --netlist $(FINAL_NETLIST) \
	  --chains $(CHECK_CHAINS) --package rtl/rs_pkg.sv --kit-models $(KIT)/verilog/stdcell \
	  --models $(SIM_MODELS) --work $(BUILD)/scan

reset-check: $(call stage_def,final)
	python3 tests/reset/reset_check.py --simulate "$(SIMULATE)" --simulate-gates "$(SIMULATE_GATES)" \
	  --interface doc/interface.rst --rtl $(RTL) --netlist $(FINAL_NETLIST) \
	  --kit-models $(KIT)/verilog/stdcell --models $(SIM_MODELS) --work $(BUILD)/reset

# The bench's resets from an unknown start in four states and from three
# random starts in two, and its sweeps of the resets over the tick transfer,
# in the RTL alone. A copy whose hold-off counter keeps its start state
# through the reset must fail.
SWEEP_WORK ?= $(BUILD)/reset_sweep

reset-sweep:
	tclsh tests/reset/reset_sweep.tcl -simulate "$(SIMULATE)" -random-start "$(SIM_RANDOM_START)" \
	  -files tb/read_splitter_tb.f -work $(SWEEP_WORK)

# Sign-off reads the bump feed points from a committed copy of what the grid
# stage writes, which must be the same
power-sources: $(call stage_def,pdn)
	cmp $(BUILD)/pdn/power_sources.toml signoff/power_sources.toml

# Hand-off views of the final layout: the LEF abstract and one Liberty view
# a corner, each written in a session of its own, with the final netlist,
# parasitics, GDS and constraints beside them
VIEWS_DIR    := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_FILES   := $(VIEWS_DIR)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
CORE_PERIOD  := $(shell sed -n 's/^create_clock -name core_clk -period \([0-9.]*\) .*/\1/p' constraints/func.sdc)

$(VIEWS_DIR)/$(TOP).lef: $(call stage_def,final) flow/views.tcl flow/settings.tcl
	mkdir -p $(VIEWS_DIR)
	VIEW=lef VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT) -log $(VIEWS_DIR)/lef.log flow/views.tcl

$(VIEWS_DIR)/$(TOP)_%.lib: $(call stage_def,final) flow/views.tcl flow/settings.tcl constraints/func.sdc
	mkdir -p $(VIEWS_DIR)
	VIEW=$* VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT) -log $(VIEWS_DIR)/$*.log flow/views.tcl

views: $(VIEW_FILES) $(GDS)
	cp $(FINAL_NETLIST) $(FINAL_SPEF) $(GDS) constraints/func.sdc constraints/shift.sdc $(VIEWS_DIR)/

# The worst sign-off endpoints of each mode and corner, with their paths
# timed again from sign-off's own inputs and their slacks held to its figures
WORST_DIR     ?= $(BUILD)/worst_paths
WORST_SIGNOFF := $(BUILD)/signoff/full
WORST_SETS    := func:SS:max:10 func:FF:min:10 shift:SS:max:5 shift:FF:min:5
WORST_LEFS    := $(addprefix $(PLATFORM)/lef/,fakeram_256x128.lef fakeregfile_128x64.lef fakeregfile_64x64.lef)

worst-paths: flow/worst_paths.tcl flow/worst_paths.py
	mkdir -p $(WORST_DIR)
	@set -e; for set in $(WORST_SETS); do \
	  IFS=: read mode corner side count <<< "$$set"; \
	  name=$(WORST_DIR)/$${mode}_$${corner}_$${side}; \
	  python3 flow/worst_paths.py select $(WORST_SIGNOFF)/timing/$$mode/$$corner/sta.tsv $$side $$count $$name.endpoints; \
	  env -u RS_SCAN_FREE WORST_MODE=$$mode WORST_CORNER=$$corner WORST_SIDE=$$side WORST_ENDPOINTS=$$name.endpoints \
	    WORST_REPORT=$$name.rpt SIGNOFF_DIR=$(WORST_SIGNOFF) SDC_FILE=constraints/$$mode.sdc \
	    openroad -threads 4 -no_splash -exit -log $$name.log flow/worst_paths.tcl; \
	done
	@set -e; for set in $(WORST_SETS); do \
	  IFS=: read mode corner side count <<< "$$set"; \
	  name=$(WORST_DIR)/$${mode}_$${corner}_$${side}; \
	  python3 flow/worst_paths.py table $$name.rpt $$name.endpoints $$side "$$mode $$side at $$corner" \
	    --def $(call stage_def,final) --lef $(WORST_LEFS); \
	done > $(WORST_DIR)/worst_paths.rst

# The views against the final netlist and DEF and against each other; a set
# with a renamed pin and the slow view standing for the fast one must fail
views-check: views
	python3 flow/check_views.py $(VIEWS_DIR) --netlist $(FINAL_NETLIST) --def $(call stage_def,final) \
	  --period $(CORE_PERIOD) --constant scan_en --no-hold core_rst_n ref_rst_n
	rm -rf $(VIEWS_DIR)/bad && mkdir -p $(VIEWS_DIR)/bad
	cp $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_SS.lib $(VIEWS_DIR)/bad/
	sed 's/$(TOP)_SS/$(TOP)_FF/' $(VIEWS_DIR)/$(TOP)_SS.lib > $(VIEWS_DIR)/bad/$(TOP)_FF.lib
	sed 's/pin("egress_data\[511\]")/pin("egress_datx[511]")/' $(VIEWS_DIR)/$(TOP)_TT.lib > $(VIEWS_DIR)/bad/$(TOP)_TT.lib
	! python3 flow/check_views.py $(VIEWS_DIR)/bad --netlist $(FINAL_NETLIST) --def $(call stage_def,final) \
	  --period $(CORE_PERIOD) --constant scan_en --no-hold core_rst_n ref_rst_n > $(VIEWS_DIR)/views_check_bad.txt
	grep -q "^FAIL  Liberty TT: 1 ports of the netlist missing" $(VIEWS_DIR)/views_check_bad.txt
	grep -q "^FAIL  corners: median clock-to-output" $(VIEWS_DIR)/views_check_bad.txt

# Hold of sign-off's 20 worst FF endpoints as the final stage's repair read
# it, beside sign-off's figure; a list with a pin that does not exist must fail
HOLD_COMPARE_DIR := $(BUILD)/hold_compare

hold-compare: $(call stage_def,final) flow/hold_compare.tcl
	mkdir -p $(HOLD_COMPARE_DIR)
	awk -F'\t' '$$1 == "slack" && $$2 == "min"' $(BUILD)/signoff/full/timing/func/FF/sta.tsv \
	  | sort -t"$$(printf '\t')" -k6,6g | head -20 \
	  | awk -F'\t' '{ printf "%s %.2f\n", $$6, $$5 * 1000 }' > $(HOLD_COMPARE_DIR)/endpoints.txt
	test $$(wc -l < $(HOLD_COMPARE_DIR)/endpoints.txt) -eq 20
	echo "no_such_cell/D 1.00" > $(HOLD_COMPARE_DIR)/bad_endpoints.txt
	! HOLD_ENDPOINTS=$(HOLD_COMPARE_DIR)/bad_endpoints.txt HOLD_REPORT=$(HOLD_COMPARE_DIR)/bad.txt \
	  $(LAYOUT_ENV) $(LAYOUT) flow/hold_compare.tcl > $(HOLD_COMPARE_DIR)/bad.log 2>&1
	grep -q "no pin no_such_cell/D" $(HOLD_COMPARE_DIR)/bad.log
	HOLD_ENDPOINTS=$(HOLD_COMPARE_DIR)/endpoints.txt HOLD_REPORT=$(HOLD_COMPARE_DIR)/hold_compare.txt \
	  $(LAYOUT_ENV) $(LAYOUT) -log $(HOLD_COMPARE_DIR)/hold_compare.log flow/hold_compare.tcl
	cat $(HOLD_COMPARE_DIR)/hold_compare.txt

# Hold buffers of the final layout by the class of endpoint they serve, with
# their area and power at TT under the activity of the sign-off workload; a
# run on a missing database must fail. ACTIVITY_FILE=default takes a stated
# default activity instead.
HOLD_CELLS_DIR := $(BUILD)/hold_cells
ACTIVITY_FILE  := $(BUILD)/signoff/full/activity/activity.tcl

hold-cells: private LAYOUT_THREADS := 4
hold-cells: $(call stage_def,final) flow/hold_cells.tcl flow/settings.tcl constraints/func.sdc
	mkdir -p $(HOLD_CELLS_DIR)
	! HOLD_CELLS_DB=$(BUILD)/final/missing.odb HOLD_CELLS_DIR=$(HOLD_CELLS_DIR) \
	  $(LAYOUT) flow/hold_cells.tcl > $(HOLD_CELLS_DIR)/hold_cells_bad.txt
	grep -q "^FAIL  cannot read $(BUILD)/final/missing.odb" $(HOLD_CELLS_DIR)/hold_cells_bad.txt
	HOLD_CELLS_DIR=$(HOLD_CELLS_DIR) ACTIVITY_FILE=$(ACTIVITY_FILE) \
	  $(LAYOUT) -log $(HOLD_CELLS_DIR)/hold_cells.log flow/hold_cells.tcl

# Floorplan picture for the README, from the final layout
picture: $(call stage_def,final) $(FINAL_NETLIST)
	python3 flow/picture.py --def $(call stage_def,final) --netlist $(FINAL_NETLIST) \
	  --lef-dir $(PLATFORM)/lef --out doc/images/$(TOP).png

# The sustained run in the four-state simulator, which prints the fairness
# cover of the tag allocator when it fires
cover:
	mkdir -p $(BUILD)/cover
	$(SIMULATE) -f tb/read_splitter_tb.f --top read_splitter_tb +test=workload +period_ns=0.714 > $(BUILD)/cover/workload.log 2>&1
	grep -q "BENCH PASS" $(BUILD)/cover/workload.log
	grep -q "c_no_starvation" $(BUILD)/cover/workload.log

# Protocol models, outside CI
model:
	$(MAKE) -C model model

# The whole sign-off from a clean checkout: the flow to GDS, then the
# sign-off command with the project's own checks running beside it. An open
# item on the pending list leaves the command's exit at 0.
# The command takes about 20 GB with four jobs and 30 GB with six.
# SIGNOFF_FLAGS=--release applies the release bars and compares the figures
# with runs/signoff.csv; SIGNOFF_FLAGS=--record writes them there instead.
SIGNOFF_JOBS  ?= 3
SIGNOFF_FLAGS ?=
OWN_CHECKS := gds-check vt-check floorplan-check power-sources clock-check scan-shift reset-check reset-sweep views-check

own-checks: $(call stage_def,final) $(GDS)
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "signoff: $$check FAILED"; }; \
	done; \
	echo "own checks: $$failed failed"; \
	test $$failed -eq 0

signoff: gds
	@failed=0; \
	$(MAKE) --no-print-directory own-checks > $(BUILD)/own_checks.log 2>&1 & checks=$$!; \
	signoff run $(SIGNOFF) --out $(BUILD)/signoff/full -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || { failed=$$((failed + 1)); echo "signoff: command FAILED"; }; \
	wait $$checks || { failed=$$((failed + 1)); echo "signoff: own checks FAILED"; }; \
	cat $(BUILD)/own_checks.log; \
	echo "signoff: $$failed steps failed"; \
	test $$failed -eq 0

# The checks of every landing, with the flow through detailed routing; the
# closing line counts the steps
CI_STEPS := bench cover reset-sweep place stage-check floorplan-check early route final gds gds-check vt-check \
  power-sources reset-check scan-shift clock-check views-check prove

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/*
