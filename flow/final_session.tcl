# ==============================================================================
# final_session.tcl    Final layout loaded in sta at one mode and corner
# ==============================================================================

# Sourced after settings.tcl by the timing reports of the final layout,
# which set mode, corner, netlist and spef first. The layout is timed as
# sign-off times it.

set kit_lib_dir [setting KIT_LIB_DIR $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
set timing_dir  [setting TIMING_LIB_DIR $platform_dir/lib/timing]
set sdc         constraints/$mode.sdc

if {$mode ni {func shift} || $corner ni {SS TT FF}} {
  error "mode and corner are '$mode' and '$corner'"
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Sequential cells come from the timing copies, as sign-off reads them
set libraries {}
foreach lib $liberty_files {
  set name [file tail $lib]
  if {[lsearch -exact $macro_cells [file rootname $name]] >= 0} {
    lappend libraries $lib
  } elseif {[string match *_SEQ_* $name]} {
    lappend libraries [file join $timing_dir [string map [list _SS_ _${corner}_] $name]]
  } else {
    lappend libraries [file join $kit_lib_dir [string map [list _SS_ _${corner}_] $name]]
  }
}
foreach file [concat $libraries [list $netlist $spef $sdc]] {
  if {![file exists $file]} {
    error "missing input $file"
  }
}

# The kit's libraries give a few output pins timing groups of their own
suppress_msg 1212
foreach lib $libraries {
  read_liberty $lib
}

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

read_verilog $netlist
link_design $design
read_spef $spef

# Port budgets stand on the extracted tree, so the SPEF comes first. It is
# read again after the SDC, whose loads are otherwise timed wrongly.
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# core_clk and ref_clk have no common period in functional mode, where every
# path between them is bounded by set_max_delay
suppress_msg 1010
read_spef $spef
