# ==============================================================================
# views.tcl    Hand-off views of the final layout: LEF abstract and Liberty
# ==============================================================================

# One run writes one view: VIEW is "lef" or a corner (SS, TT or FF). Each
# corner's timing model is written in a session of its own with only that
# corner's libraries loaded, so that no delay of another corner enters it.
# The constraints are the functional ones without the input driving cell,
# which would add the driver's delay into every arc of the model.

source [file join [file dirname [info script]] settings.tcl]

set view      [setting VIEW ""]
set views_dir [setting VIEWS_DIR $build_dir/views]
set spef_file [file rootname $final_db].spef
file mkdir $views_dir

if {$view eq "lef"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_db $final_db
  # The block is routed up to M7 over its whole area: every used layer is
  # blocked whole, with the pins cut out
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  exit
}

if {$view ni {SS TT FF}} {
  error "VIEW is '$view': give lef, SS, TT or FF"
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $liberty_files {
  if {[string match *fake* [file tail $lib]]} {
    read_liberty $lib
  } else {
    read_liberty [string map [list _SS_ _${view}_] $lib]
  }
}
read_db $final_db

# The functional SDC without its set_driving_cell lines
set sdc_in  [open $sdc_file r]
set sdc_out [open $views_dir/view_func.sdc w]
puts $sdc_out "# Written by flow/views.tcl from $sdc_file without set_driving_cell"
foreach line [split [read $sdc_in] "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    continue
  }
  puts $sdc_out $line
}
close $sdc_in
close $sdc_out

set ::clock_tree_built 1
read_sdc $views_dir/view_func.sdc
set_propagated_clock [all_clocks]
read_spef $spef_file

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
