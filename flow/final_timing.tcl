# ==============================================================================
# final_timing.tcl    Slack of the final layout at one mode and corner
# ==============================================================================

# Setup is read at SS and hold at FF. The report ends in one summary line
# for flow/check_final.py.

source [file join [file dirname [info script]] settings.tcl]

set mode        [setting TIMING_MODE ""]
set corner      [setting TIMING_CORNER ""]
set netlist     [setting TIMING_NETLIST $build_dir/final/$design.v]
set spef        [setting TIMING_SPEF $build_dir/views/$design.spef]
set report_file [setting TIMING_REPORT ""]

set sides {SS max FF min}
if {![dict exists $sides $corner] || $report_file eq ""} {
  error "TIMING_CORNER must be SS or FF and TIMING_REPORT set, not '$corner' and '$report_file'"
}
set side  [dict get $sides $corner]
set check [dict get {max setup min hold} $side]
set partial $report_file.part
file delete $report_file $partial

source [file join [file dirname [info script]] final_session.tcl]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set channel [open $partial w]
puts $channel "final layout, $mode mode, $corner, $check, parasitics [file tail $spef]"
close $channel
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end -digits 2 >> $partial
report_checks -path_delay $side -format full_clock_expanded -digits 2 >> $partial

set worst [worst_slack -$side]
set total [total_negative_slack -$side]
set short 0
foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  if {[get_property $path_end slack] < 0} {
    incr short
  }
}

set summary [format "final timing %s %s: %s_wns_ps %.2f %s_tns_ps %.2f violating_endpoints %d" \
  $mode $corner $check $worst $check $total $short]
set channel [open $partial a]
puts $channel $summary
close $channel
file rename -force $partial $report_file
puts $summary
