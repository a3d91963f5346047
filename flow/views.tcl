# ==============================================================================
# views.tcl    Hand-off views of the final layout: LEF abstract and Liberty
# ==============================================================================

# One run writes one view: VIEW is "lef" or a corner (SS, TT or FF). Each
# corner's timing model is written in a session of its own with only that
# corner's libraries loaded, so that no delay of another corner enters it.
# VIEW_MODE selects the constraints, func or shift, which are read without
# the input driving cell, since it would add the driver's delay into every
# arc of the model.

source [file join [file dirname [info script]] settings.tcl]

set view      [setting VIEW ""]
set views_dir [setting VIEWS_DIR $build_dir/views]
set work_dir  [setting VIEWS_WORK $build_dir/views_work]
set spef_file [setting VIEW_SPEF [file rootname $final_db].spef]
file mkdir $views_dir $work_dir

if {$view eq "lef"} {
  source [file join [file dirname [info script]] abstract.tcl]
  exit
}

if {$view ni {SS TT FF}} {
  error "VIEW is '$view': give lef, SS, TT or FF"
}
set view_mode [setting VIEW_MODE func]
if {$view_mode ni {func shift}} {
  error "VIEW_MODE is '$view_mode': give func or shift"
}
if {[info exists ::env(RS_SCAN_FREE)]} {
  error "RS_SCAN_FREE is set: the views are timed with the sign-off constraints, without the layout flow's scan exceptions"
}
set mode_sdc  [setting VIEW_SDC constraints/$view_mode.sdc]
set view_name [expr {$view_mode eq "func" ? "${design}_$view" : "${design}_${view_mode}_$view"}]

# Libraries of the corner
# The sequential cells are read from the timing copies. With the kit's own,
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# which leaves every register behind a gate unclocked in shift mode.
set timing_lib_dir [setting TIMING_LIB_DIR $platform_dir/lib/timing]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $liberty_files {
  set name [file tail $lib]
  if {[string match *fake* $name]} {
    read_liberty $lib
    continue
  }
  set name [string map [list _SS_ _${view}_] $name]
  if {[string match *_SEQ_* $name]} {
    set lib $timing_lib_dir/$name
    if {![file exists $lib]} {
      error "no timing copy $lib: derive it with flow/stack/derive_timing_libs.tcl"
    }
  } else {
    set lib [file dirname $lib]/$name
  }
  read_liberty $lib
}
read_db $final_db
read_spef $spef_file

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The mode's SDC with its set_driving_cell lines blanked, so that the line
# numbers of the copy are those of the source. The path exceptions that
# apply in this session are listed with their lines on the way.
set sdc_in  [open $mode_sdc r]
set sdc_out [open $work_dir/$view_name.sdc w]
set exceptions {}
set conditions {}
set number 0
foreach line [split [read $sdc_in] "\n"] {
  incr number
  if {$number == 1} {
    puts $sdc_out "# Written by flow/views.tcl from $mode_sdc without set_driving_cell"
    continue
  }
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    puts $sdc_out ""
    continue
  }
  puts $sdc_out $line
  if {[regexp {^\s*if\s+\{(.*)\}\s*\{\s*$} $line -> condition]} {
    lappend conditions [uplevel #0 [list expr $condition]]
  } elseif {[regexp {^\s*\}.*\{\s*$} $line] || [regexp {^\s*(if|while)\s} $line]} {
    error "$mode_sdc:$number: the exceptions are not followed through '[string trim $line]'"
  } elseif {[regexp {^\s*\}} $line]} {
    set conditions [lrange $conditions 0 end-1]
  } elseif {[regexp {\{\s*$} $line]} {
    lappend conditions 1
  } elseif {[regexp {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\s} $line]
            && 0 ni $conditions} {
    lappend exceptions [list [file tail $mode_sdc]:$number [string trim $line]]
  }
}
close $sdc_in
close $sdc_out

set ::clock_tree_built 1
read_sdc $work_dir/$view_name.sdc
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Registers that no clock reaches would drop out of the model
set registers [all_registers -clock_pins]
set unclocked {}
foreach pin $registers {
  if {![llength [get_property $pin clocks]]} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "registers unclocked [llength $unclocked] of [llength $registers]"
if {[llength $unclocked]} {
  error "[llength $unclocked] registers unclocked in $view_mode mode, first [lrange $unclocked 0 2]"
}

# ------------------------------------------------------------------------------
# Path exceptions at the boundary
# ------------------------------------------------------------------------------

# The model is found from untimed arrivals at the inputs and without the
# output delays, so an exception holds in it only when it names input ports
# alone: one -from a clock, or with -to or -through, is left out. A boundary
# path is one that starts at an input or ends at an output. Each path set is
# counted on the side that the exception keeps.
proc exception_paths {command args} {
  set points {}
  set side max
  set both 1
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -from - -to - -through {
        lappend points $word [lindex $args [incr index]]
      }
      -setup { set side min; set both 0 }
      -hold  { set side max; set both 0 }
      -ignore_clock_latency {}
      default {
        if {![string is double -strict $word]} {
          error "exception option $word is not read"
        }
      }
    }
  }
  if {$command eq "set_false_path" && $both} {
    error "a false path on both sides leaves no path to count"
  }
  set ends [find_timing_paths {*}$points -path_delay $side -group_path_count 10000 \
              -endpoint_path_count 100 -unique_paths_to_endpoint]
  set boundary 0
  foreach path_end $ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    if {[string first / $start] < 0 || [string first / $end] < 0} {
      incr boundary
    }
  }
  return [list [llength $ends] $boundary $ends]
}

# The resets are bounded without clock latency, but the model credits the
# first stage's clock latency to the setup check and relates each reset to
# the clock of its synchronizer, whose period may exceed the bound. Their
# setup checks are therefore raised after the model is written so that the
# setup, at a clock edge of the related clock, stands for the bound.
set raises {}
set report {}
foreach exception $exceptions {
  lassign $exception place text
  set command "exception_paths $text"
  lassign [uplevel #0 $command] count boundary ends
  set kept [expr {![regexp {\s-(rise_|fall_)?(to|through)\s} $text] && ![regexp {get_clocks} $text]}]
  set model [expr {$kept ? "kept" : "left_out"}]
  if {$kept && [regexp {^set_max_delay\s+([\d.]+)} $text -> bound]} {
    set model raised
    foreach path_end $ends {
      set port  [get_full_name [get_property $path_end startpoint]]
      set clock [get_property $path_end endpoint_clock]
      set slack [get_property $path_end slack]
      set need  [expr {[get_property $clock period] - $slack}]
      if {![dict exists $raises $port] || $need > [lindex [dict get $raises $port] 1]} {
        dict set raises $port [list [get_name $clock] $need $bound $slack [get_full_name [get_property $path_end endpoint]]]
      }
    }
  }
  lappend report [format "%-14s model=%-9s boundary_paths=%-5d paths=%-5d %s" \
                    $place $model $boundary $count $text]
  foreach path_end [lrange $ends 0 4] {
    lappend report [format "#   %-24s -> %-60s slack %s" \
                      [get_full_name [get_property $path_end startpoint]] \
                      [get_full_name [get_property $path_end endpoint]] \
                      [get_property $path_end slack]]
  }
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

set lib_file $views_dir/$view_name.lib
write_timing_model -library_name $view_name -cell_name $design $lib_file

proc group_end {text start} {
  set depth 0
  for {set end $start} {$end < [string length $text]} {incr end} {
    set char [string index $text $end]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}" && [incr depth -1] == 0} {
      return $end
    }
  }
  error "group at $start is not closed"
}

proc raise_setup {lib_file port clock need} {
  set channel [open $lib_file r]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$port\") \{" $text]
  if {$start < 0} {
    error "$lib_file: no pin $port"
  }
  set end [group_end $text $start]
  set pin [string range $text $start $end]

  # Setup tables of the pin, row by row
  set groups {}
  for {set from [string first "timing() \{" $pin]} {$from >= 0} {set from [string first "timing() \{" $pin $from+1]} {
    set group [list $from [group_end $pin $from]]
    set body [string range $pin {*}$group]
    if {[regexp "related_pin : \"$clock\";" $body] && [regexp {timing_type : setup_rising;} $body]} {
      lappend groups $group
    }
  }
  if {![llength $groups]} {
    error "$lib_file: pin $port has no setup check to $clock"
  }
  set tables {}
  set top {}
  foreach group $groups {
    lassign $group first
    set found [regexp -all -inline -indices {(?:rise|fall)_constraint\(\w+\) \{\s*values\(([^;]*)\);} \
                 [string range $pin {*}$group]]
    foreach {whole values} $found {
      lassign $values from to
      set values [list [expr {$first + $from}] [expr {$first + $to}]]
      set rows {}
      foreach row [regexp -all -inline {"[^"]*"} [string range $pin {*}$values]] {
        lappend rows [split [string trim $row {"}] ,]
      }
      lappend tables $values $rows
      set corner [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 0}]]
      set top [expr {$top eq "" ? $corner : max($top, $corner)}]
    }
  }
  if {![llength $tables]} {
    error "$lib_file: pin $port has no setup tables"
  }
  set offset [expr {$need - $top}]

  # Each entry becomes its column's largest, that of the smallest clock
  # transition, plus the offset. The tables are replaced from the end so that
  # the indices found stay valid.
  set edits {}
  foreach {values rows} $tables {
    set peaks {}
    for {set column 0} {$column < [llength [lindex $rows 0]]} {incr column} {
      lappend peaks [tcl::mathfunc::max {*}[lmap row $rows {lindex $row $column}]]
    }
    set line "\"[join [lmap peak $peaks {format %.2f [expr {$peak + $offset}]}] ,]\""
    lappend edits [list {*}$values [join [lrepeat [llength $rows] $line] ",\\\n "]]
  }
  foreach edit [lsort -integer -decreasing -index 0 $edits] {
    lassign $edit from to replacement
    set pin [string replace $pin $from $to $replacement]
  }
  set text [string replace $text $start $end $pin]
  set channel [open $lib_file w]
  puts -nonewline $channel $text
  close $channel
  return $offset
}

dict for {port raise} $raises {
  lassign $raise clock need bound slack endpoint
  set offset [raise_setup $lib_file $port $clock $need]
  lappend report [format "#   %s setup to %s raised by %.1f ps to %.1f ps: %s ps bound to %s, slack %s ps" \
                    $port $clock $offset $need $bound $endpoint $slack]
}

# Report of the exceptions, read by flow/check_views.py
set channel [open $views_dir/$view_name.exceptions.txt w]
puts $channel "# Path exceptions of $view_name ($view_mode mode, $view corner) from $mode_sdc"
puts $channel "# model: kept by the timing model, raised after it, or left_out"
puts $channel [join $report "\n"]
puts $channel "exceptions [llength $exceptions]"
close $channel
puts [join $report "\n"]
