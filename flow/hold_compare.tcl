# ==============================================================================
# hold_compare.tcl    Hold of listed endpoints as the final repair read it
# ==============================================================================

# For each endpoint of HOLD_ENDPOINTS (lines of endpoint and sign-off slack in
# ps), the hold slack at FF from the router's extraction of the final layout,
# first as it stands and then with the hold uncertainty that the final
# stage's OpenRCX passes added at the clock pins.

source [file join [file dirname [info script]] settings.tcl]

set endpoint_file [setting HOLD_ENDPOINTS ""]
set report_file   [setting HOLD_REPORT ""]
set final_dir     [file dirname $final_db]
foreach input [list $endpoint_file $final_db [file rootname $final_db].spef \
                 $final_dir/rcx_pass1.rpt $final_dir/rcx_pass2.rpt] {
  if {$input eq "" || ![file exists $input]} {
    error "missing input '$input'"
  }
}

read_corner_libraries
read_db $final_db
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef [file rootname $final_db].spef

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

proc hold_slack {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "no pin $name in the final layout"
  }
  set path_end [lindex [find_timing_paths -path_delay min -to $pin -corner FF] 0]
  if {$path_end eq ""} {
    error "no hold check at $name"
  }
  return [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint_clock_pin]] \
            [get_name [get_property $path_end endpoint_clock]]]
}

set rows {}
set channel [open $endpoint_file]
while {[gets $channel line] >= 0} {
  if {[llength $line] != 2} {
    error "cannot read '$line' in $endpoint_file"
  }
  lassign $line name signoff
  lappend rows [list $name $signoff {*}[hold_slack $name]]
}
close $channel
if {[llength $rows] == 0} {
  error "no endpoint in $endpoint_file"
}

# ------------------------------------------------------------------------------
# Uncertainty of the two passes
# ------------------------------------------------------------------------------

set sdc_text [read [set sdc_channel [open $sdc_file]]]
close $sdc_channel
set hold_uncertainty [dict create]
foreach {line value clock} [regexp -all -inline {set_clock_uncertainty\s+-hold\s+([0-9.]+)\s+\[get_clocks\s+(\w+)\]} $sdc_text] {
  dict set hold_uncertainty $clock $value
}

set added [dict create]
foreach pass {1 2} {
  set channel [open $final_dir/rcx_pass$pass.rpt]
  while {[gets $channel line] >= 0} {
    if {[regexp {^uncertainty\s+(\S+)\s+\+([0-9.]+)$} $line -> clock_pin delta]} {
      dict set added $clock_pin $delta
    }
  }
  close $channel
}

set out [open $report_file w]
puts $out [format "%-80s %9s %9s %9s" endpoint router repair sign-off]
foreach row $rows {
  lassign $row name signoff raw clock_pin clock
  set delta [expr {[dict exists $added $clock_pin] ? [dict get $added $clock_pin] : 0.0}]
  puts $out [format "%-80s %9.2f %9.2f %9.2f" $name $raw [expr {$raw - $delta}] $signoff]
}
close $out
puts "hold compare: [llength $rows] endpoints, [dict size $added] clock pins with added uncertainty"
