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
BENCH_CHECKS := lock,design,bench,mutants,coverage

RTL := rtl/rs_pkg.sv $(filter-out rtl/rs_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Layout scripts find the derived platform here. The free scan enable lets
# the flow time and repair the shift paths in functional mode.
export PLATFORM_DIR := $(PLATFORM)
export BUILD_DIR    := $(BUILD)
LAYOUT_ENV := RS_SCAN_FREE=1 LAYOUT_HOOKS=$(LAYOUT_HOOKS)

.DELETE_ON_ERROR:
.PHONY: all stack synth floorplan pdn place cts route final gds gds-check vt-check clock-check scan-shift reset-check reset-sweep power-sources own-checks signoff report stage-check floorplan-check route-check timing-reports timing-check scan-en-budget views view-files views-check views-sta timing-libs worst-paths hold-compare hold-cells picture early prove bench cover model ci clean FORCE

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
	grep -q "^FAIL  input delay  1 inputs" $(BUILD)/place/stage_check_bad.txt

# Outline, keep-outs, pins, macros, chains and layers against the targets
FLOORPLAN_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM)/lef/fakeram_256x128.lef \
  $(PLATFORM)/lef/fakeregfile_128x64.lef \
  $(PLATFORM)/lef/fakeregfile_64x64.lef

floorplan-check: $(call stage_def,place)
	python3 flow/check_floorplan.py $(call stage_def,floorplan) $(call stage_def,place) --lef $(FLOORPLAN_LEFS)
	! python3 flow/check_floorplan.py tests/cases/check_floorplan_bad.def tests/cases/check_floorplan_bad.def --lef $(FLOORPLAN_LEFS) \
	  --pending /dev/null > $(BUILD)/place/floorplan_check_bad.txt
	grep -q "^FAIL  pin sides .* 2 on a wrong side, 0 unplaced, 1 with no side" $(BUILD)/place/floorplan_check_bad.txt
	grep -q "^FAIL  utilization  .* 11.25% of the core" $(BUILD)/place/floorplan_check_bad.txt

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

# Hand-off views of the final layout, each depending only on the view folder
# and the installed kit. Logs and the session copies of the constraints go to
# VIEWS_WORK, and the bad inputs of the checks to VIEWS_BAD.
VIEWS_DIR    := $(BUILD)/views
VIEWS_WORK   := $(BUILD)/views_work
VIEWS_BAD    := $(BUILD)/views_bad
VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift
VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_shift_$(corner).lib)
VIEW_SDCS    := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).sdc))
VIEW_SPEF    := $(VIEWS_DIR)/$(TOP).spef
CORE_PERIOD  := $(shell sed -n 's/^create_clock -name core_clk -period \([0-9.]*\) .*/\1/p' constraints/func.sdc)
SHIFT_PERIOD := $(shell sed -n 's/^create_clock -name core_clk -period \([0-9.]*\) .*/\1/p' constraints/shift.sdc)
RELEASE      := $(shell cat VERSION)
VIEWS_RUN    ?= unnumbered

# Sequential cells for the timer: the kit's clock gate has a when condition on
# its clock arc, under which OpenSTA passes no rising edge through a gate whose
# SE is held at 1, as shift mode holds it
TIMING_LIB_DIR    := $(PLATFORM)/lib/timing
TIMING_LIB_INPUTS := flow/stack/derive_timing_libs.tcl \
  $(foreach flavour,LVT SLVT,$(foreach corner,$(VIEW_CORNERS),$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_*.lib)))

timing-libs: $(TIMING_LIB_DIR)/TIMING_MANIFEST.txt

$(TIMING_LIB_DIR)/TIMING_MANIFEST.txt: $(TIMING_LIB_INPUTS)
	tclsh flow/stack/derive_timing_libs.tcl $(KIT) $(TIMING_LIB_DIR)

# LEF abstract, with the supplies on the M7 straps alone
$(VIEWS_DIR)/$(TOP).lef: $(call stage_def,final) flow/views.tcl flow/abstract.tcl flow/settings.tcl
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEW=lef VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) $(LAYOUT) -log $(VIEWS_WORK)/lef.log flow/views.tcl

# OpenRCX parasitics, as sign-off extracts them. The router's own extraction
# gives short nets more capacitance, so this step runs in openroad.
$(VIEW_SPEF): $(call stage_def,final) flow/extract_rcx.tcl flow/settings.tcl
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	RCX_DEF=$(call stage_def,final) RCX_SPEF=$@ openroad -threads 4 -no_splash -exit \
	  -log $(VIEWS_WORK)/rcx.log flow/extract_rcx.tcl

# Flat SDC of each mode and corner, with the port references that the
# constraints' helper picks in a session set up as sign-off's. The router's
# timer puts the mean arrival 0.01 ps away from sign-off's, enough to pick
# another register, so this step runs in openroad on the DEF.
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEW_SPEF) $(call stage_def,final) $(TIMING_LIB_DIR)/TIMING_MANIFEST.txt \
  flow/handoff_sdc.tcl flow/flatten_sdc.tcl flow/settings.tcl constraints/func.sdc constraints/shift.sdc
	HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) VIEWS_DIR=$(VIEWS_DIR) \
	  TIMING_LIB_DIR=$(TIMING_LIB_DIR) openroad -threads 4 -no_splash -exit \
	  -log $(VIEWS_WORK)/handoff_$*.log flow/handoff_sdc.tcl

# Timing model of each mode and corner, each written in a session of its own
# with that corner's libraries alone, from the flat SDC without its driving
# cell, which would add the driver's delay into every arc
VIEW_LIB_INPUTS := $(call stage_def,final) $(VIEW_SPEF) $(TIMING_LIB_DIR)/TIMING_MANIFEST.txt flow/views.tcl flow/settings.tcl

$(VIEWS_DIR)/$(TOP)_shift_%.lib: $(VIEW_LIB_INPUTS) $(VIEWS_DIR)/$(TOP)_shift_%.sdc
	VIEW=$* VIEW_MODE=shift VIEW_SDC=$(VIEWS_DIR)/$(TOP)_shift_$*.sdc VIEW_SPEF=$(VIEW_SPEF) TIMING_LIB_DIR=$(TIMING_LIB_DIR) \
	  VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) $(LAYOUT) -log $(VIEWS_WORK)/shift_$*.log flow/views.tcl

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEW_LIB_INPUTS) $(VIEWS_DIR)/$(TOP)_func_%.sdc
	VIEW=$* VIEW_MODE=func VIEW_SDC=$(VIEWS_DIR)/$(TOP)_func_$*.sdc VIEW_SPEF=$(VIEW_SPEF) TIMING_LIB_DIR=$(TIMING_LIB_DIR) \
	  VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) $(LAYOUT) -log $(VIEWS_WORK)/func_$*.log flow/views.tcl

# The folder: views, three sessions at a time, netlist, GDS, chains, bumps
# and the stack scripts with their manifests, and last the manifest of the
# folder
VIEW_TOOLS := --tool "synthesis=$(SYNTH_VERSION)" --tool "layout=$(LAYOUT_VERSION)" --tool "simulation=$(SIM_VERSION)" \
  --tool "equivalence=$(PROVE_VERSION)" --tool "OpenROAD=openroad -version" --tool "OpenSTA=sta -version" \
  --tool "KLayout=klayout -v" --tool "sign-off=signoff --version"

VIEWS_JOBS := 3

view-files: $(VIEWS_DIR)/$(TOP).lef $(VIEW_LIBS) $(VIEW_SDCS)

views: $(GDS)
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) view-files
	cp $(FINAL_NETLIST) $(GDS) $(VIEWS_DIR)/
	cp $(CHECK_CHAINS) $(VIEWS_DIR)/$(TOP).scan
	cp $(BUILD)/pdn/bumps.txt $(VIEWS_DIR)/bumps.txt
	mkdir -p $(VIEWS_DIR)/stack
	cp flow/stack/derive_stack.tcl flow/stack/derive_timing_libs.tcl $(PLATFORM)/STACK_MANIFEST.txt \
	  $(TIMING_LIB_DIR)/TIMING_MANIFEST.txt $(VIEWS_DIR)/stack/
	python3 flow/manifest.py write $(VIEWS_DIR) --release $(RELEASE) --run $(VIEWS_RUN) --kit $(KIT) $(VIEW_TOOLS)

# The worst sign-off endpoints of each mode and corner, with their paths
# timed again from sign-off's own inputs and their slacks held to its figures
WORST_DIR     ?= $(BUILD)/worst_paths
WORST_SIGNOFF := $(BUILD)/signoff/full
WORST_SETS    := func:SS:max:10 func:FF:min:10 shift:SS:max:5 shift:FF:min:5
WORST_LEFS    := $(addprefix $(PLATFORM)/lef/,fakeram_256x128.lef fakeregfile_128x64.lef fakeregfile_64x64.lef)

worst-paths: flow/worst_paths.tcl flow/worst_paths.py $(TIMING_LIB_DIR)/TIMING_MANIFEST.txt
	mkdir -p $(WORST_DIR)
	@set -e; for set in $(WORST_SETS); do \
	  IFS=: read mode corner side count <<< "$$set"; \
	  name=$(WORST_DIR)/$${mode}_$${corner}_$${side}; \
	  python3 flow/worst_paths.py select $(WORST_SIGNOFF)/timing/$$mode/$$corner/sta.tsv $$side $$count $$name.endpoints; \
	  env -u RS_SCAN_FREE WORST_MODE=$$mode WORST_CORNER=$$corner WORST_SIDE=$$side WORST_ENDPOINTS=$$name.endpoints \
	    WORST_REPORT=$$name.rpt SIGNOFF_DIR=$(WORST_SIGNOFF) SDC_FILE=constraints/$$mode.sdc TIMING_LIB_DIR=$(TIMING_LIB_DIR) \
	    openroad -threads 4 -no_splash -exit -log $$name.log flow/worst_paths.tcl; \
	done
	@set -e; for set in $(WORST_SETS); do \
	  IFS=: read mode corner side count <<< "$$set"; \
	  name=$(WORST_DIR)/$${mode}_$${corner}_$${side}; \
	  python3 flow/worst_paths.py table $$name.rpt $$name.endpoints $$side "$$mode $$side at $$corner" \
	    --def $(call stage_def,final) --lef $(WORST_LEFS); \
	done > $(WORST_DIR)/worst_paths.rst

# The views against the final netlist and DEF and against each other, the
# flat SDCs, the stack script run alone and the folder's manifest. Each must
# fail on its bad inputs: a renamed pin, the slow view standing for the fast
# one and a boundary path through an exception that the model leaves out, in
# each mode; a supply strap on M6, a renamed macro and a GDS of another top
# cell; SDCs with Tcl in them or a clock missing; a stack script that cuts
# another layer; and a changed file under the manifest.
VIEW_CHECK     = python3 flow/check_views.py --netlist $(FINAL_NETLIST) --def $(call stage_def,final) \
  --constant scan_en --no-hold core_rst_n ref_rst_n --exceptions
SHIFT_CHECK    = --mode shift --period $(SHIFT_PERIOD) --timed 'scan_in\[[0-9]+\]'
ABSTRACT_CHECK = python3 flow/check_abstract.py --def $(call stage_def,final) --netlist $(FINAL_NETLIST)
SDC_LINT       = python3 flow/handoff_sta.py --clocks core_clk ref_clk --lint

views-check: views
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)/func $(VIEWS_BAD)/shift $(VIEWS_BAD)/report $(VIEWS_BAD)/stack $(VIEWS_BAD)/manifest
	$(VIEW_CHECK) $(VIEWS_DIR) --period $(CORE_PERIOD)
	$(VIEW_CHECK) $(VIEWS_DIR) $(SHIFT_CHECK)
	cp $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_SS.lib $(VIEWS_DIR)/*.exceptions.txt $(VIEWS_BAD)/func/
	sed 's/$(TOP)_SS/$(TOP)_FF/' $(VIEWS_DIR)/$(TOP)_SS.lib > $(VIEWS_BAD)/func/$(TOP)_FF.lib
	sed 's/pin("egress_data\[511\]")/pin("egress_datx[511]")/' $(VIEWS_DIR)/$(TOP)_TT.lib > $(VIEWS_BAD)/func/$(TOP)_TT.lib
	sed '/model=left_out.*set_max_delay/s/boundary_paths=0 /boundary_paths=1 /' $(VIEWS_DIR)/$(TOP)_SS.exceptions.txt \
	  > $(VIEWS_BAD)/func/$(TOP)_SS.exceptions.txt
	! $(VIEW_CHECK) $(VIEWS_BAD)/func --period $(CORE_PERIOD) > $(VIEWS_BAD)/func/check.txt
	grep -q "^FAIL  Liberty TT: 1 ports of the netlist missing" $(VIEWS_BAD)/func/check.txt
	grep -q "^FAIL  corners: median clock-to-output" $(VIEWS_BAD)/func/check.txt
	grep -q "^FAIL  Liberty SS: 1 boundary paths through $(TOP)_func_SS.sdc:" $(VIEWS_BAD)/func/check.txt
	cp $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_shift_SS.lib $(VIEWS_DIR)/*.exceptions.txt $(VIEWS_BAD)/shift/
	sed 's/$(TOP)_shift_SS/$(TOP)_shift_FF/' $(VIEWS_DIR)/$(TOP)_shift_SS.lib > $(VIEWS_BAD)/shift/$(TOP)_shift_FF.lib
	sed 's/pin("scan_in\[7\]")/pin("scan_ix[7]")/' $(VIEWS_DIR)/$(TOP)_shift_TT.lib > $(VIEWS_BAD)/shift/$(TOP)_shift_TT.lib
	sed 's/model=raised /model=left_out /' $(VIEWS_DIR)/$(TOP)_shift_TT.exceptions.txt > $(VIEWS_BAD)/shift/$(TOP)_shift_TT.exceptions.txt
	! $(VIEW_CHECK) $(VIEWS_BAD)/shift $(SHIFT_CHECK) > $(VIEWS_BAD)/shift/check.txt
	grep -q "^FAIL  Liberty shift TT: 1 ports of the netlist missing" $(VIEWS_BAD)/shift/check.txt
	grep -q "^FAIL  corners: median clock-to-output" $(VIEWS_BAD)/shift/check.txt
	grep -q "^FAIL  Liberty shift TT: 2 boundary paths through $(TOP)_shift_TT.sdc:" $(VIEWS_BAD)/shift/check.txt
	cp $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_shift_*.lib $(VIEWS_DIR)/*.exceptions.txt $(VIEWS_BAD)/report/
	head -3 $(VIEWS_DIR)/$(TOP)_shift_FF.exceptions.txt > $(VIEWS_BAD)/report/$(TOP)_shift_FF.exceptions.txt
	! $(VIEW_CHECK) $(VIEWS_BAD)/report $(SHIFT_CHECK) > $(VIEWS_BAD)/report/check.txt
	grep -q "^ERROR .*$(TOP)_shift_FF.exceptions.txt: no closing exceptions count" $(VIEWS_BAD)/report/check.txt
	$(ABSTRACT_CHECK) --gds $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef
	sed '/^  PIN VDD$$/,/^  END VDD$$/{/^ *RECT /{s/^/      LAYER M6 ;\n/;n;s/^/      LAYER M7 ;\n/;:a;n;ba}}' \
	  $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_BAD)/$(TOP)_m6.lef
	sed 's/^MACRO $(TOP)$$/MACRO $(TOP)_block/; s/^END $(TOP)$$/END $(TOP)_block/' \
	  $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_BAD)/$(TOP)_renamed.lef
	python3 -c "import sys, klayout.db as db; layout = db.Layout(); layout.create_cell(sys.argv[2]); layout.write(sys.argv[1])" \
	  $(VIEWS_BAD)/other_top.gds $(TOP)_chip
	! $(ABSTRACT_CHECK) --gds $(VIEWS_DIR)/$(TOP).gds $(VIEWS_BAD)/$(TOP)_m6.lef > $(VIEWS_BAD)/abstract_m6.txt
	grep -q "^FAIL  supply VDD: [0-9]* shapes, 1 off M7" $(VIEWS_BAD)/abstract_m6.txt
	grep -q "^FAIL  supply VDD: [0-9]* M7 shapes in the DEF, 1 missing" $(VIEWS_BAD)/abstract_m6.txt
	! $(ABSTRACT_CHECK) --gds $(VIEWS_DIR)/$(TOP).gds $(VIEWS_BAD)/$(TOP)_renamed.lef > $(VIEWS_BAD)/abstract_renamed.txt
	grep -q "^FAIL  macro: LEF macros \['$(TOP)_block'\]" $(VIEWS_BAD)/abstract_renamed.txt
	! $(ABSTRACT_CHECK) --gds $(VIEWS_BAD)/other_top.gds $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_BAD)/abstract_gds.txt
	grep -q "^FAIL  macro: .*GDS top cells \['$(TOP)_chip'\]" $(VIEWS_BAD)/abstract_gds.txt
	$(SDC_LINT) $(VIEW_SDCS)
	sed 's/-max 285 /-max [expr {300 - 15}] /' $(VIEWS_DIR)/$(TOP)_func_FF.sdc > $(VIEWS_BAD)/expr.sdc
	! $(SDC_LINT) $(VIEWS_BAD)/expr.sdc > $(VIEWS_BAD)/lint_expr.txt
	grep -q "Tcl command 'expr'" $(VIEWS_BAD)/lint_expr.txt
	grep -v '^create_clock -name ref_clk ' $(VIEWS_DIR)/$(TOP)_func_FF.sdc > $(VIEWS_BAD)/no_clock.sdc
	! $(SDC_LINT) $(VIEWS_BAD)/no_clock.sdc > $(VIEWS_BAD)/lint_clock.txt
	grep -q "no create_clock of ref_clk" $(VIEWS_BAD)/lint_clock.txt
	! $(SDC_LINT) constraints/func.sdc > $(VIEWS_BAD)/lint_project.txt
	grep -q "Tcl command 'source'" $(VIEWS_BAD)/lint_project.txt
	tclsh $(VIEWS_DIR)/stack/derive_stack.tcl $(KIT) $(VIEWS_BAD)/stack/good > $(VIEWS_BAD)/stack/good.log
	cmp $(VIEWS_BAD)/stack/good/STACK_MANIFEST.txt $(VIEWS_DIR)/stack/STACK_MANIFEST.txt
	tclsh $(VIEWS_DIR)/stack/derive_timing_libs.tcl $(KIT) $(VIEWS_BAD)/stack/timing > $(VIEWS_BAD)/stack/timing.log
	cmp $(VIEWS_BAD)/stack/timing/TIMING_MANIFEST.txt $(VIEWS_DIR)/stack/TIMING_MANIFEST.txt
	sed 's/^set cut_layers  {V7 M8 V8 M9 V9 Pad}/set cut_layers  {V6 M7 V7 M8 V8 M9 V9 Pad}/' \
	  $(VIEWS_DIR)/stack/derive_stack.tcl > $(VIEWS_BAD)/stack/derive_stack.tcl
	-tclsh $(VIEWS_BAD)/stack/derive_stack.tcl $(KIT) $(VIEWS_BAD)/stack/bad > $(VIEWS_BAD)/stack/bad.log 2>&1
	! cmp -s $(VIEWS_BAD)/stack/bad/STACK_MANIFEST.txt $(VIEWS_DIR)/stack/STACK_MANIFEST.txt
	python3 flow/manifest.py check $(VIEWS_DIR)
	cp $(VIEWS_DIR)/bumps.txt $(VIEWS_DIR)/stack/STACK_MANIFEST.txt $(VIEWS_BAD)/manifest/
	python3 flow/manifest.py write $(VIEWS_BAD)/manifest --release $(RELEASE) --run $(VIEWS_RUN) --kit $(KIT) \
	  --tool "OpenSTA=sta -version" > /dev/null
	sed -i '1s/^# net/# Net/' $(VIEWS_BAD)/manifest/bumps.txt
	! python3 flow/manifest.py check $(VIEWS_BAD)/manifest > $(VIEWS_BAD)/manifest.txt
	grep -q "^FAIL  bumps.txt: checksum or size differs" $(VIEWS_BAD)/manifest.txt

# The flat SDCs timed again in plain OpenSTA from the view folder alone and
# held to sign-off's slacks and constraints; a loosened budget must fail. It
# reads the sign-off run's reports, so it runs after the sign-off command.
VIEWS_STA     := $(BUILD)/views_sta
HANDOFF_CHECK := python3 flow/handoff_sta.py --clocks core_clk ref_clk --signoff $(BUILD)/signoff/full \
  --timing-libs $(TIMING_LIB_DIR)

views-sta: views
	rm -rf $(VIEWS_STA) && mkdir -p $(VIEWS_STA)/good $(VIEWS_STA)/bad
	for file in $(TOP).v $(TOP).spef $(notdir $(VIEW_SDCS)); do ln -s $(abspath $(VIEWS_DIR))/$$file $(VIEWS_STA)/good/; done
	ln -s $(abspath $(VIEWS_DIR))/$(TOP).v $(abspath $(VIEW_SPEF)) $(VIEWS_STA)/bad/
	sed 's/-max 285 /-max 200 /' $(VIEWS_DIR)/$(TOP)_func_FF.sdc > $(VIEWS_STA)/bad/$(TOP)_func_FF.sdc
	! $(HANDOFF_CHECK) $(VIEWS_STA)/bad --modes func --corners FF > $(VIEWS_STA)/bad.txt
	grep -q "^FAIL  func FF constraints as timed" $(VIEWS_STA)/bad.txt
	$(HANDOFF_CHECK) $(VIEWS_STA)/good > $(VIEWS_STA)/views_sta.txt; status=$$?; cat $(VIEWS_STA)/views_sta.txt; exit $$status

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

# Router markers and wiring faults that the final stage counts on its
# layout, held to zero unless flow/pending lists them
FINAL_CHECK = python3 flow/check_final.py --pending flow/pending

route-check: $(call stage_def,final)
	$(FINAL_CHECK) --expect route -- $(BUILD)/final/$(TOP).route.rpt
	! $(FINAL_CHECK) --expect route -- tests/cases/route_report_bad.rpt > $(BUILD)/final/route_check_bad.txt
	grep -q "^FAIL  router       74 router markers" $(BUILD)/final/route_check_bad.txt
	grep -q "^FAIL  wiring       42 wiring faults" $(BUILD)/final/route_check_bad.txt

# Setup at SS and hold at FF of the final layout in each mode, on the OpenRCX
# parasitics of the views, one sta session a mode and corner. A report with
# negative slack in both modes and one without its summary must fail.
FINAL_TIMING      := $(BUILD)/final_timing
FINAL_TIMING_SETS := func_SS func_FF shift_SS shift_FF
FINAL_TIMING_JOBS := 4

$(FINAL_TIMING)/%.rpt: $(call stage_def,final) $(VIEW_SPEF) $(TIMING_LIB_DIR)/TIMING_MANIFEST.txt \
  flow/final_timing.tcl flow/final_session.tcl flow/settings.tcl constraints/func.sdc constraints/shift.sdc
	mkdir -p $(FINAL_TIMING)
	env -u RS_SCAN_FREE TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	  TIMING_SPEF=$(VIEW_SPEF) TIMING_LIB_DIR=$(TIMING_LIB_DIR) TIMING_REPORT=$@ \
	  sta -no_splash -threads 4 -exit flow/final_timing.tcl > $(FINAL_TIMING)/$*.log 2>&1

timing-reports: $(foreach set,$(FINAL_TIMING_SETS),$(FINAL_TIMING)/$(set).rpt)

timing-check:
	$(MAKE) --no-print-directory -j $(FINAL_TIMING_JOBS) timing-reports
	$(FINAL_CHECK) --expect $(subst _,/,$(FINAL_TIMING_SETS)) -- $(foreach set,$(FINAL_TIMING_SETS),$(FINAL_TIMING)/$(set).rpt)
	! $(FINAL_CHECK) --expect $(subst _,/,$(FINAL_TIMING_SETS)) -- tests/cases/timing_report_bad.rpt \
	  > $(FINAL_TIMING)/timing_check_bad.txt
	grep -q "^FAIL  setup        func at SS: WNS -12.40 ps" $(FINAL_TIMING)/timing_check_bad.txt
	grep -q "^FAIL  hold         func at FF: WNS -0.30 ps" $(FINAL_TIMING)/timing_check_bad.txt
	grep -q "^FAIL  hold         shift at FF: WNS -2.10 ps" $(FINAL_TIMING)/timing_check_bad.txt
	grep -q "^FAIL  shift/SS     no summary line" $(FINAL_TIMING)/timing_check_bad.txt

# Worst arrival of scan_en at the scan flops' and clock gates' SE pins of
# the final layout at SS and FF, in func mode with its case analysis taken
# off, and the time it must settle before a capture. A report for the
# integration notes, not a gate; a report without pins must fail.
SCAN_EN_DIR := $(BUILD)/scan_en_budget

scan-en-budget: $(call stage_def,final) $(VIEW_SPEF) $(TIMING_LIB_DIR)/TIMING_MANIFEST.txt \
  flow/scan_en_budget.tcl flow/scan_en_budget.py flow/final_session.tcl
	mkdir -p $(SCAN_EN_DIR)
	@set -e; for corner in SS FF; do \
	  echo "scan-en-budget: $$corner"; \
	  env -u RS_SCAN_FREE BUDGET_CORNER=$$corner BUDGET_SPEF=$(VIEW_SPEF) TIMING_LIB_DIR=$(TIMING_LIB_DIR) \
	    BUDGET_REPORT=$(SCAN_EN_DIR)/$$corner.rpt sta -no_splash -threads 4 -exit flow/scan_en_budget.tcl \
	    > $(SCAN_EN_DIR)/$$corner.log 2>&1 || { tail -5 $(SCAN_EN_DIR)/$$corner.log; exit 1; }; \
	done
	! python3 flow/scan_en_budget.py tests/cases/scan_en_budget_bad.rpt $(SCAN_EN_DIR)/FF.rpt > $(SCAN_EN_DIR)/budget_bad.txt
	grep -q "^FAIL  scan_en budget  .*scan_en reaches none of 0 scan flop SE pins" $(SCAN_EN_DIR)/budget_bad.txt
	python3 flow/scan_en_budget.py $(SCAN_EN_DIR)/SS.rpt $(SCAN_EN_DIR)/FF.rpt > $(SCAN_EN_DIR)/scan_en_budget.txt; \
	  status=$$?; cat $(SCAN_EN_DIR)/scan_en_budget.txt; exit $$status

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
	$(MAKE) --no-print-directory views-sta || { failed=$$((failed + 1)); echo "signoff: views-sta FAILED"; }; \
	echo "signoff: $$failed steps failed"; \
	test $$failed -eq 0

# The checks of every landing, with the flow through detailed routing; the
# closing line counts the steps
CI_STEPS := bench cover reset-sweep place stage-check floorplan-check early route final route-check timing-check \
  gds gds-check vt-check power-sources reset-check scan-shift clock-check views-check prove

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
