# ==============================================================================
# tools.mk    Commands of the synthesis, layout, simulation and proof tools
# ==============================================================================

# ------------------------------------------------------------------------------
# Threads
# ------------------------------------------------------------------------------

SYNTH_THREADS  := 4
LAYOUT_THREADS := 8
SIM_THREADS    := 2
EQUIV_THREADS  := 4

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

# Synthesis: PLATFORM_DIR NETLIST REPORT_DIR THREADS RTL_FILES..
SYNTHESIZE     = gatesyn tools/synth.tcl
SYNTH_VERSION  = gatesyn --version

# Place and route: one Tcl script of OpenROAD commands a stage
LAYOUT         = laypnr -threads $(LAYOUT_THREADS) -no_splash -exit
LAYOUT_VERSION = laypnr --version
LAYOUT_HOOKS   = tools/layout_hooks.tcl

# Simulation: FILES.f and the top
SIMULATE       = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_VERSION    = poppy --version

# Options of a random start state of the design's registers, the seed appended
SIM_RANDOM_START = --two-state-module $(TOP) --two-state=random:

# Gate-level runs of the project's own checks, one run a thread, repeatable
SIMULATE_GATES = poppy sim --threads 1 --build-threads 2 --repeat -nospecify

# Equivalence of the last netlist with the RTL:
# NETLIST HINTS_DIR RUN_DIR PLATFORM_DIR THREADS RTL_FILES..
PROVE          = tclsh tools/eqcheck/prove.tcl
PROVE_VERSION  = eqcheck --version
