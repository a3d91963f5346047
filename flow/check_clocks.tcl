# ==============================================================================
# check_clocks.tcl    Clock tree latency, skew and slew at one corner
# ==============================================================================

# flow/check_clocks.py runs this file in sta, or in openroad for a DEF, and
# passes its settings in CLOCK_CHECK_* variables. Every figure goes out on a
# line that starts with "clock_check", in ps.

source [file join [file dirname [info script]] settings.tcl]

namespace eval check_clocks {
  variable limits {}
}

proc check_clocks::option {name {default ""}} {
  set key CLOCK_CHECK_[string toupper $name]
  if {[info exists ::env($key)] && $::env($key) ne ""} {
    return $::env($key)
  }
  if {$default eq ""} {
    error "$key is not set"
  }
  return $default
}

proc check_clocks::ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# ------------------------------------------------------------------------------
# Clock-path slew limits of the SDC
# ------------------------------------------------------------------------------

# set_max_transition is wrapped while the SDC is read, so that every
# -clock_path limit is known by clock and edge. The limit is still set.
rename set_max_transition check_clocks::sdc_max_transition

proc set_max_transition {args} {
  set clock_path [expr {"-clock_path" in $args}]
  set edges {rise fall}
  if {"-rise" in $args && "-fall" ni $args} {
    set edges rise
  } elseif {"-fall" in $args && "-rise" ni $args} {
    set edges fall
  }
  set words [lsearch -all -inline -not -glob $args -*]
  if {$clock_path && [llength $words] >= 2} {
    set limit [sta::time_ui_sta [lindex $words 0]]
    foreach clock [concat {*}[lrange $words 1 end]] {
      if {[catch {get_name $clock} name]} {
        set name $clock
      }
      foreach edge $edges {
        if {![dict exists $check_clocks::limits $name $edge] ||
            $limit < [dict get $check_clocks::limits $name $edge]} {
          dict set check_clocks::limits $name $edge $limit
        }
      }
    }
  }
  uplevel 1 [list check_clocks::sdc_max_transition {*}$args]
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set corner      [check_clocks::option corner]
set clock_name  [check_clocks::option clock core_clk]
set sdc_files   [check_clocks::option sdc]
set kit_lib_dir [check_clocks::option library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]

# Cell views of the flow's families at this corner, macros from the platform
foreach lib $liberty_files {
  set name [file tail $lib]
  if {[lsearch -exact $macro_cells [file rootname $name]] < 0} {
    set lib [file join $kit_lib_dir [string map [list _SS_ _${corner}_] $name]]
  }
  if {![file exists $lib]} {
    error "missing Liberty file $lib"
  }
  read_liberty $lib
}

if {[info exists ::env(CLOCK_CHECK_DEF)] && $::env(CLOCK_CHECK_DEF) ne ""} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_def $::env(CLOCK_CHECK_DEF)
  set parasitics "placement estimate"
} else {
  read_verilog [check_clocks::option netlist]
  link_design $design
  set spef [check_clocks::option spef none]
  if {$spef eq "none"} {
    set parasitics none
  } else {
    read_spef $spef
    set parasitics [file tail $spef]
  }
}

# The sign-off procedures in the SDC measure port budgets on the built tree
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
# Clock gates pass no clock edge in the timer while their test enable is
# held at 1, as shift mode holds scan_en. The tree's latency does not depend
# on that input, so its case analysis is taken off here.
if {[llength [get_ports -quiet scan_en]]} {
  unset_case_analysis [get_ports scan_en]
}
if {$parasitics eq "placement estimate"} {
  source $rc_script
  if {[info exists clock_wire_layer]} {
    set_wire_rc -clock -layer $clock_wire_layer
  }
  estimate_parasitics -placement
}

# Clocks are propagated here whatever the SDC says. The tree targets are
# nominal, so the SDC's OCV derates are taken off unless asked to stay.
set_propagated_clock [all_clocks]
set derates [check_clocks::option derates off]
if {$derates eq "off"} {
  unset_timing_derate
}
with_output_to_variable slack_max { report_worst_slack -max }

set clocks [get_clocks -quiet $clock_name]
if {[llength $clocks] != 1} {
  error "no clock $clock_name in $sdc_files"
}
set clock [lindex $clocks 0]
puts "clock_check run corner $corner parasitics {$parasitics} derates $derates"

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

# Pins of each clock's network, and the cells that pass a clock on (buffers,
# inverters, gates and dividers), which are not sinks
set network {}
set inputs {}
set passing {}
foreach pin [get_pins -hierarchical * -filter {is_hierarchical == 0}] {
  set reached [get_property $pin clocks]
  if {$reached eq ""} {
    continue
  }
  foreach reaching $reached {
    dict lappend network [get_name $reaching] $pin
  }
  if {[get_property $pin direction] eq "output"} {
    dict set passing [get_full_name [get_cells -of_objects $pin]] 1
  } elseif {[get_property $pin is_clock] && [lsearch -exact [lmap c $reached {get_name $c}] $clock_name] >= 0} {
    lappend inputs $pin
  }
}
foreach source [get_property $clock sources] {
  dict lappend network $clock_name $source
}

# Active edge of a clock pin, from its launch or check arcs
proc check_clocks::active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set role [$edge role]
    if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
    if {$role in {setup hold recovery removal} && $active eq ""} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# {side {source_edge seconds}}: early and late arrivals of the clock at a
# vertex for one pin edge, by the source edge that launched them
proc check_clocks::arrivals {vertex edge clock_name} {
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name mark kind]} {
        continue
      }
      if {$name ne $clock_name} {
        continue
      }
      if {$kind ne "prop"} {
        error "$clock_name is ideal at [get_full_name [$vertex pin]]"
      }
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [$path arrival]
      if {[dict exists $found $side $source_edge]} {
        set time [tcl::mathfunc::$side $time [dict get $found $side $source_edge]]
      }
      dict set found $side $source_edge $time
    }
    $paths finish
  }
  return $found
}

# Arrival at the clock's source pins, which latency is counted from
set origin {}
foreach source [get_property $clock sources] {
  foreach edge {rise fall} {
    set found [check_clocks::arrivals [lindex [$source vertices] 0] $edge $clock_name]
    dict for {side edges} $found {
      dict for {source_edge time} $edges {
        if {$source_edge eq $edge} {
          dict set origin $side $edge [expr {$time - [$clock time $edge]}]
        }
      }
    }
  }
}
foreach side {min max} {
  foreach edge {rise fall} {
    if {![dict exists $origin $side $edge]} {
      error "no $side $edge arrival at the sources of $clock_name"
    }
  }
}

# ------------------------------------------------------------------------------
# Latency and skew
# ------------------------------------------------------------------------------

set registers 0
set macro_pins 0
set no_edge {}
set no_arrival {}
set late {}
set early {}
set spread {}
foreach pin $inputs {
  set cell [get_cells -of_objects $pin]
  if {[dict exists $passing [get_full_name $cell]]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set edge [check_clocks::active_edge $vertex]
  if {$edge eq ""} {
    lappend no_edge [get_full_name $pin]
    continue
  }
  set found [check_clocks::arrivals $vertex $edge $clock_name]
  if {![dict exists $found min] || ![dict exists $found max]} {
    lappend no_arrival [get_full_name $pin]
    continue
  }
  if {[lsearch -exact $macro_cells [get_property $cell ref_name]] >= 0} {
    set group macros
    incr macro_pins
  } else {
    set group registers
    incr registers
  }
  foreach side {min max} {
    set times {}
    dict for {source_edge time} [dict get $found $side] {
      lappend times [expr {$time - [$clock time $source_edge] - [dict get $origin $side $source_edge]}]
    }
    set latency [tcl::mathfunc::$side {*}$times]
    if {$side eq "max"} {
      lappend late [list $latency [get_full_name $pin]]
    } else {
      lappend early [list $latency [get_full_name $pin]]
    }
    if {[dict exists $spread $group $side]} {
      set latency [tcl::mathfunc::$side $latency [dict get $spread $group $side]]
    }
    dict set spread $group $side $latency
  }
}
if {![llength $late]} {
  error "$clock_name reaches no register or macro clock pin"
}

set late  [lsort -real -decreasing -index 0 $late]
set early [lsort -real -increasing -index 0 $early]
lassign [lindex $late 0] latest latest_pin
lassign [lindex $early 0] earliest earliest_pin

puts "clock_check sinks [expr {$registers + $macro_pins}] registers $registers macro_pins $macro_pins\
      passing_cells [dict size $passing] no_active_edge [llength $no_edge] no_arrival [llength $no_arrival]"
foreach pin [lrange $no_edge 0 4] {
  puts "clock_check no_active_edge_pin $pin"
}
foreach pin [lrange $no_arrival 0 4] {
  puts "clock_check no_arrival_pin $pin"
}
puts "clock_check latency_max [check_clocks::ps $latest] $latest_pin"
puts "clock_check latency_min [check_clocks::ps $earliest] $earliest_pin"
puts "clock_check skew [check_clocks::ps [expr {$latest - $earliest}]]"
dict for {group sides} $spread {
  puts "clock_check spread $group [check_clocks::ps [dict get $sides min]] [check_clocks::ps [dict get $sides max]]"
}
foreach entry [lrange $late 1 4] {
  puts "clock_check late [check_clocks::ps [lindex $entry 0]] [lindex $entry 1]"
}
foreach entry [lrange $early 1 4] {
  puts "clock_check early [check_clocks::ps [lindex $entry 0]] [lindex $entry 1]"
}

# ------------------------------------------------------------------------------
# Clock-path slew
# ------------------------------------------------------------------------------

if {![dict size $check_clocks::limits]} {
  puts "clock_check slew_limit none"
}
dict for {name edges} $check_clocks::limits {
  if {![dict exists $network $name]} {
    error "the slew limit of $name reaches no pin"
  }
  set pins [dict get $network $name]
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $pins {
    set excess 0
    dict for {edge limit} $edges {
      set slew [sta::time_ui_sta [get_property $pin slew_max_$edge]]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $limit} {
        set excess 1
      }
    }
    incr over $excess
  }
  set limit [tcl::mathfunc::min {*}[dict values $edges]]
  puts "clock_check slew $name limit [check_clocks::ps $limit] worst [check_clocks::ps $worst] pins [llength $pins] over $over $worst_pin"
}

puts "clock_check end"
