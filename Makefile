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

RTL := rtl/rs_pkg.sv $(filter-out rtl/rs_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Layout scripts find the derived platform here. The free scan enable lets
# the flow time and repair the shift paths in functional mode.
export PLATFORM_DIR := $(PLATFORM)
LAYOUT_ENV := RS_SCAN_FREE=1

.DELETE_ON_ERROR:
.PHONY: all stack synth floorplan pdn place early prove bench clean FORCE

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
# depends on all layout scripts, since they share their settings.
FLOW_SCRIPTS := $(wildcard flow/*.tcl)
STAGE_INPUTS := $(FLOW_SCRIPTS) constraints/func.sdc $(STACK_FILES)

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

bench:
	signoff run $(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/bench -j 4

clean:
	rm -rf $(BUILD)/*
