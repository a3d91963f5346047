# ==============================================================================
# scan_en_budget.tcl    Arrival of scan_en at its loads at one corner
# ==============================================================================

# Functional mode with scan_en timed as a plain input: its case analysis is
# taken off after the SDC is read, so the port budget's input delay applies.
# Every figure goes out on a line that starts with "scan_en_budget", in ps,
# for flow/scan_en_budget.py.

source [file join [file dirname [info script]] settings.tcl]

set mode        func
set corner      [setting BUDGET_CORNER ""]
set netlist     [setting BUDGET_NETLIST $build_dir/final/$design.v]
set spef        [setting BUDGET_SPEF $build_dir/views/$design.spef]
set report_file [setting BUDGET_REPORT ""]
if {$corner ni {SS FF} || $report_file eq ""} {
  error "BUDGET_CORNER must be SS or FF and BUDGET_REPORT set, not '$corner' and '$report_file'"
}
file delete $report_file

source [file join [file dirname [info script]] final_session.tcl]

set port [get_ports -quiet scan_en]
if {[llength $port] != 1} {
  error "no port scan_en"
}
unset_case_analysis $port

# A slack query brings the arrivals that are read below up to date
worst_slack -max
worst_slack -min

proc ps {seconds} {
  format %.2f [sta::time_sta_ui $seconds]
}

# ------------------------------------------------------------------------------
# Loads
# ------------------------------------------------------------------------------

# SE of the scan flops and the test enable of the clock gates
set groups {flops SDF* gates ICG*}
set loads {}
dict for {group pattern} $groups {
  set pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ $pattern"] {
    set pin [get_pins -quiet [get_full_name $cell]/SE]
    if {[llength $pin] == 1} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "no SE pin on a $pattern cell"
  }
  dict set loads $group $pins
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

set channel [open $report_file w]
puts $channel "scan_en_budget corner $corner period [format %.2f [get_property [get_clocks core_clk] period]]"

# The input delay counts from the clock arrival at the reference pin of the
# port budgets, which the SDC's helper picks again here
set reference [at_mean_arrival core_clk]
if {[lindex $reference end-1] ne "-reference_pin"} {
  error "no reference pin for the core_clk port budgets: $reference"
}
set reference [lindex $reference end]
foreach {pin label} [list $reference reference [sta::get_port_pin $port] port] {
  set vertex [lindex [$pin vertices] 0]
  foreach side {max min} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      error "no $side arrival at [get_full_name $pin]"
    }
    puts $channel "scan_en_budget $label $side [ps [$path arrival]] [get_full_name $pin]"
  }
}

dict for {group pins} $loads {
  set reached 0
  set latest  {}
  set earliest {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set late  [sta::vertex_worst_arrival_path $vertex max]
    set early [sta::vertex_worst_arrival_path $vertex min]
    if {$late eq "NULL" || $early eq "NULL" || abs([$late arrival]) > 1e-6 || abs([$early arrival]) > 1e-6} {
      continue
    }
    incr reached
    if {$latest eq "" || [$late arrival] > [lindex $latest 0]} {
      set latest [list [$late arrival] [get_full_name $pin]]
    }
    if {$earliest eq "" || [$early arrival] < [lindex $earliest 0]} {
      set earliest [list [$early arrival] [get_full_name $pin]]
    }
  }
  puts $channel "scan_en_budget pins $group [llength $pins] reached $reached"
  if {$reached} {
    puts $channel "scan_en_budget latest $group [ps [lindex $latest 0]] [lindex $latest 1]"
    puts $channel "scan_en_budget earliest $group [ps [lindex $earliest 0]] [lindex $earliest 1]"
  }

  # Worst setup and hold of each capturing clock
  foreach side {max min} {
    set worst {}
    foreach path_end [find_timing_paths -from $port -to $pins -path_delay $side -group_path_count 1 \
                        -endpoint_path_count 1] {
      set clock [get_name [get_property $path_end endpoint_clock]]
      if {![dict exists $worst $clock]} {
        dict set worst $clock $path_end
      }
    }
    dict for {clock path_end} $worst {
      puts $channel [format "scan_en_budget %s %s %s slack %s arrival %s required %s %s" \
        [dict get {max setup min hold} $side] $group $clock [ps [$path_end slack]] \
        [ps [$path_end data_arrival_time]] [ps [$path_end data_required_time]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
}
puts $channel "scan_en_budget end"
close $channel
