# ==============================================================================
# handoff_sdc.tcl    Flat hand-off SDC of one mode and corner
# ==============================================================================

# One run writes the SDC of one mode (HANDOFF_MODE func or shift) at one
# corner (HANDOFF_CORNER SS, TT or FF) as VIEWS_DIR/read_splitter_MODE_CORNER.sdc.
# The session is set up as sign-off's is, with that corner's libraries alone,
# the final layout, its OpenRCX parasitics and the clock tree marked as built,
# so that the helper of the project SDC picks the same reference pins.
#
# It runs in openroad on the final DEF. The router's timer puts the tree's
# mean arrival about 0.01 ps away from sign-off's, which is enough to pick
# another register, and openroad cannot read the router's database.

source [file join [file dirname [info script]] settings.tcl]

set mode           [setting HANDOFF_MODE ""]
set corner         [setting HANDOFF_CORNER ""]
set views_dir      [setting VIEWS_DIR $build_dir/views]
set layout_def     [setting HANDOFF_DEF [file rootname $final_db].def]
set spef_file      [setting HANDOFF_SPEF $views_dir/$design.spef]
set timing_lib_dir [setting TIMING_LIB_DIR ""]
set helper_file    [setting SDC_HELPER /opt/signoff/sdc.tcl]

if {$mode ni {func shift} || $corner ni {SS TT FF}} {
  error "HANDOFF_MODE and HANDOFF_CORNER are '$mode' and '$corner': give func or shift, and SS, TT or FF"
}
set mode_sdc constraints/$mode.sdc
set out_file $views_dir/${design}_${mode}_$corner.sdc
foreach file [list $mode_sdc $layout_def $spef_file $helper_file] {
  if {![file exists $file]} {
    error "missing input $file"
  }
}

set_thread_count [setting HANDOFF_THREADS 4]

# ------------------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------------------

# The kit's clock gate has a when condition on its clock arc, under which the
# timer passes no rising edge through a gate whose SE is held at 1. Shift mode
# holds it there, so it reads the SEQ libraries of TIMING_LIB_DIR, copies with
# that condition taken out, as sign-off does.
set corner_libs {}
foreach lib $liberty_files {
  if {![string match *fake* [file tail $lib]]} {
    set lib [string map [list _SS_ _${corner}_] $lib]
  }
  if {$mode eq "shift" && [string match *_SEQ_* [file tail $lib]]} {
    if {$timing_lib_dir eq "" || ![file isdirectory $timing_lib_dir]} {
      error "shift mode needs TIMING_LIB_DIR, the SEQ libraries without the clock gate's when condition"
    }
    set found [glob -nocomplain -directory $timing_lib_dir [file tail $lib]*]
    if {[llength $found] != 1} {
      error "TIMING_LIB_DIR $timing_lib_dir holds [llength $found] files for [file tail $lib]"
    }
    set lib [lindex $found 0]
  }
  lappend corner_libs $lib
}

# The kit's libraries give a few output pins timing groups of their own
suppress_message STA 1212
foreach lib $corner_libs {
  read_liberty $lib
}

# ------------------------------------------------------------------------------
# Layout and parasitics
# ------------------------------------------------------------------------------

read_libraries 0
read_def $layout_def
read_spef $spef_file

# ------------------------------------------------------------------------------
# Project SDC
# ------------------------------------------------------------------------------

# Sign-off never sets RS_SCAN_FREE, and it reads the SDC after the tree
unset -nocomplain ::env(RS_SCAN_FREE)
set ::clock_tree_built 1
source $mode_sdc

# ------------------------------------------------------------------------------
# Reference pins
# ------------------------------------------------------------------------------

set references {}
foreach clock [all_clocks] {
  set name [sta::get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "at_mean_arrival gives no reference pin of $name: $words"
  }
  set pin [sta::get_full_name [lindex $words $at+1]]

  # The helper keeps the pins that it gave the SDC
  if {[array exists ::clock_arrival::chosen] && [llength [array names ::clock_arrival::chosen $name,*]]
      && ![info exists ::clock_arrival::chosen($name,$pin)]} {
    error "at_mean_arrival gives $pin for $name, and the SDC was given [array names ::clock_arrival::chosen $name,*]"
  }

  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "cannot read the rising arrival of $name at $pin from: $text"
  }
  set mean [mean_clock_arrival $name]
  dict set references $name [dict create pin $pin early $early late $late mean $mean]
  puts [format "handoff: %s %s %s reference %s early %.3f late %.3f mean %.3f ps" \
    $mode $corner $name $pin $early $late $mean]
}

set propagated [lmap clock [all_clocks] { if {![$clock is_propagated]} { continue }; sta::get_name $clock }]

# ------------------------------------------------------------------------------
# Flat SDC
# ------------------------------------------------------------------------------

set facts [dict create mode $mode corner $corner script flow/handoff_sdc.tcl \
  layout $layout_def spef $spef_file helper $helper_file propagated $propagated reference $references]
file mkdir $views_dir
set facts_file $out_file.facts
set channel [open $facts_file w]
puts $channel $facts
close $channel

exec tclsh [file join [file dirname [info script]] flatten_sdc.tcl] $mode_sdc $facts_file $out_file >@ stdout 2>@ stderr
file delete $facts_file
