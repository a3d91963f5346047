# ==============================================================================
# worst_paths.tcl    Full paths to sign-off's worst endpoints
# ==============================================================================

# One run times one mode at one corner, from the layout, libraries,
# parasitics and constraints that sign-off read there, and reports the worst
# path to every endpoint listed in WORST_ENDPOINTS. Sign-off reads a copy of
# the kit's SEQ libraries with the clock gates' when conditions taken out;
# this run reads the project's own copies of TIMING_LIB_DIR in their place.
#
# It runs in openroad on the database that sign-off exported from the final
# DEF. The router's timer, on its own database of the same layout, puts some
# slacks over a picosecond away from sign-off's.

source [file join [file dirname [info script]] settings.tcl]

set mode        [setting WORST_MODE ""]
set corner      [setting WORST_CORNER ""]
set side        [setting WORST_SIDE ""]
set endpoints   [setting WORST_ENDPOINTS ""]
set report_file [setting WORST_REPORT ""]
set signoff_dir [setting SIGNOFF_DIR $build_dir/signoff/full]
set kit_dir     [setting KIT_DIR $::env(FLOW_HOME)/platforms/asap7]
set timing_dir  [setting TIMING_LIB_DIR $platform_dir/lib/timing]

if {$mode ni {func shift} || $corner ni {SS TT FF} || $side ni {max min}} {
  error "WORST_MODE, WORST_CORNER and WORST_SIDE are '$mode', '$corner', '$side'"
}
set layout_db $signoff_dir/layout/final.odb
foreach file [list $endpoints $layout_db $sdc_file] {
  if {![file exists $file]} {
    error "missing input $file"
  }
}

set_thread_count [setting WORST_THREADS 4]

# ------------------------------------------------------------------------------
# Sign-off's inputs of this mode and corner
# ------------------------------------------------------------------------------

set timing_tcl $signoff_dir/timing/$mode/$corner/sta.tcl
if {![file exists $timing_tcl]} {
  error "missing input $timing_tcl"
}
set text [read [set channel [open $timing_tcl r]]]
close $channel
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> quoted_libs]
    || ![regexp {set ::so::spef "([^"]*)"} $text -> spef_file]
    || ![regexp {set ::so::sdc \[list "([^"]*)"\]} $text -> signoff_sdc]} {
  error "cannot read the libraries, SPEF and SDC of $timing_tcl"
}
if {[file tail $signoff_sdc] ne [file tail $sdc_file]} {
  error "sign-off read [file tail $signoff_sdc] in $mode mode, and SDC_FILE is $sdc_file"
}

set liberty_files {}
foreach lib [lmap quoted $quoted_libs { string trim $quoted \" }] {
  if {[regexp {/liberty(/.*/lib/NLDM/[^/]*)$} $lib -> kit_path]} {
    set lib $kit_dir/lib/NLDM/[file tail $kit_path]
    # The netlist has no RVT cells, so the kit's RVT file serves
    if {[string match *_SEQ_* [file tail $lib]] && ![string match *_RVT_* [file tail $lib]]} {
      set lib $timing_dir/[file tail $lib]
    }
  }
  lappend liberty_files $lib
}
foreach file [concat $liberty_files [list $spef_file]] {
  if {![file exists $file]} {
    error "missing input $file"
  }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The kit's libraries give a few output pins timing groups of their own
suppress_message STA 1212
foreach lib $liberty_files {
  read_liberty $lib
}
read_db $layout_db

# The port budgets stand on the clock arrivals of the extracted tree, so the
# parasitics come before the constraints, and again after them, as sign-off
# reads them.
read_spef $spef_file

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

# core_clk and ref_clk have no common period in functional mode, where every
# path between them is bounded by set_max_delay
suppress_message STA 1010
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

read_spef $spef_file

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

set listed [read [set channel [open $endpoints r]]]
close $channel

file delete $report_file
foreach line [split $listed \n] {
  if {$line eq ""} {
    continue
  }
  set name [lindex [split $line \t] 0]
  set target [get_pins -quiet $name]
  if {[llength $target] == 0} {
    set target [get_ports -quiet $name]
  }
  if {[llength $target] != 1} {
    error "endpoint $name not found"
  }
  set out [open $report_file a]
  puts $out "==== endpoint $name"
  close $out
  report_checks -path_delay $side -to $target -format full_clock_expanded \
    -fields {fanout cap slew input_pins} -digits 4 >> $report_file
}

set out [open $report_file a]
puts $out "==== end"
close $out
