# ==============================================================================
# flatten_sdc.tcl    Project SDC written out as plain commands
# ==============================================================================

# tclsh flow/flatten_sdc.tcl SDC FACTS OUT
#
# The SDC runs again in a child interpreter in which every constraint and
# object query only writes itself out, with its arguments substituted. FACTS
# is a Tcl dict from the timing session: mode, corner, script, layout, spef,
# helper (the file the SDC sources, which is skipped), propagated (clocks)
# and reference, which gives for each clock the register clock pin that the
# helper picked and that pin's early and late arrival and the tree's mean, in
# ps. Comment lines are copied through.

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh flatten_sdc.tcl SDC FACTS OUT"
  exit 2
}
lassign $argv sdc_file facts_file out_file

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

set facts [read_file $facts_file]
foreach key {mode corner script layout spef helper propagated reference} {
  if {![dict exists $facts $key]} {
    puts stderr "flatten: $facts_file gives no $key"
    exit 2
  }
}

# ------------------------------------------------------------------------------
# Words of the flat commands
# ------------------------------------------------------------------------------

# Object text, such as [get_ports {a b}], mapped to {query options names}
set objects {}
set clock_periods {}
set referenced {}
set emitted {}

proc plain {text} {
  regexp {^[-+A-Za-z0-9_.*/]+$} $text
}

proc object {query args} {
  global objects
  set options {}
  set names {}
  foreach word $args {
    if {[string match -* $word] && ![string is double -strict $word]} {
      lappend options $word
      continue
    }
    foreach name $word {
      if {[regexp {[\s{}\\"]} $name] || [dict exists $objects $name]} {
        error "cannot write the $query pattern '$name' as a literal"
      }
      lappend names $name
    }
  }
  set words [concat $query $options]
  if {[llength $names] == 1 && [plain [lindex $names 0]]} {
    lappend words [lindex $names 0]
  } elseif {[llength $names]} {
    lappend words "{[join $names]}"
  }
  set text "\[[join $words]\]"
  dict set objects $text [list $query $options $names]
  return $text
}

# A long name list goes one name a line, as in the project SDC, and a very
# long one is packed into lines.
proc object_text {text} {
  global objects
  lassign [dict get $objects $text] query options names
  if {[llength $names] <= 3} {
    return $text
  }
  set head "\[[join [concat $query $options]] \{"
  if {[llength $names] <= 12} {
    return "$head\n  [join $names "\n  "]\n\}\]"
  }
  set lines {}
  set line ""
  foreach name $names {
    if {$line ne "" && [string length "$line $name"] > 76} {
      lappend lines $line
      set line ""
    }
    set line [string trimleft "$line $name"]
  }
  lappend lines $line
  return "$head\n  [join $lines "\n  "]\n\}\]"
}

proc word_text {word} {
  global objects
  if {[dict exists $objects $word]} {
    return [object_text $word]
  }
  if {[plain $word]} {
    return $word
  }
  if {[llength $word] > 1 && [llength [lmap part $word { if {![dict exists $objects $part]} { continue }; set part }]] == [llength $word]} {
    return "\[list [join $word]\]"
  }
  if {[regexp {[{}\\\[\]$]} $word]} {
    error "cannot write the argument '$word' as a literal"
  }
  return "{$word}"
}

proc emit {command args} {
  global emitted clock_periods
  if {$command eq "create_clock"} {
    set period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
    set at [lsearch -exact $args -name]
    set name [expr {$at >= 0 ? [lindex $args $at+1] : [lindex [dict get $objects [lindex $args end]] 2 0]}]
    dict set clock_periods $name $period
  }
  lappend emitted [list $command $args [join [lmap word [concat [list $command] $args] { word_text $word }]]]
  return ""
}

proc reference {clock} {
  global facts referenced pending
  if {![dict exists $facts reference $clock pin]} {
    error "the session found no reference pin of $clock"
  }
  set pin [dict get $facts reference $clock pin]
  # The figures go above the paragraph that sits on this command
  if {$clock ni $referenced} {
    lappend referenced $clock
    set at [llength $pending]
    while {$at > 0 && [lindex $pending $at-1 2]} {
      incr at -1
    }
    set pending [linsert $pending $at [list generated [reference_comment $clock] 0]]
  }
  return [list -clock $clock -reference_pin [object get_pins $pin]]
}

proc sourced {file} {
  global facts
  if {[file normalize $file] ne [file normalize [dict get $facts helper]]} {
    error "the SDC sources $file, which cannot be flattened"
  }
  return ""
}

# ------------------------------------------------------------------------------
# Comments
# ------------------------------------------------------------------------------

proc wrap_comment {text} {
  set lines {}
  set line "#"
  foreach word [split $text " "] {
    if {$line ne "#" && [string length "$line $word"] > 78} {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
  return $lines
}

proc reference_comment {clock} {
  global facts
  set figures [dict get $facts reference $clock]
  set text [format "The %s budgets count from the clock edge at the register clock pin named\
    in each delay. Its arrival, midway between early and late, lies nearest the\
    mean arrival of the tree's registers at %s, %.2f ps. The clock reaches it\
    %.2f ps early and %.2f ps late." $clock [dict get $facts corner] [dict get $figures mean] \
    [dict get $figures early] [dict get $figures late]]
  return [wrap_comment [regsub -all {\s+} $text " "]]
}

# Sentences on the layout flow's free scan enable are left out, since
# sign-off never sets RS_SCAN_FREE, and a paragraph that opens with one goes
# whole.
proc signoff_comment {lines} {
  if {[regexp {^# [-=]+$} [lindex $lines 0]]} {
    return $lines
  }
  set text [join [lmap line $lines { string trim [string range $line 1 end] }] " "]
  set sentences [split [regsub -all {\.\s+(?=[A-Z])} $text ".\x01"] \x01]
  set kept [lmap sentence $sentences { if {[regexp -nocase {layout flow|RS_SCAN_FREE} $sentence]} { continue }; set sentence }]
  if {[llength $kept] == [llength $sentences]} {
    return $lines
  }
  if {![llength $kept] || [lindex $kept 0] ne [lindex $sentences 0]} {
    return {}
  }
  return [wrap_comment [join $kept " "]]
}

# Budgets of a group of port delays, from their -max values
proc budget_comment {commands} {
  global clock_periods
  set budgets {set_input_delay {} set_output_delay {}}
  set holds {}
  set clock ""
  foreach command $commands {
    lassign $command name arguments
    if {$name ni {set_input_delay set_output_delay}} {
      continue
    }
    set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
    if {[set at [lsearch -exact $arguments -max]] >= 0} {
      dict lappend budgets $name [lindex $arguments $at+1]
    }
    if {[set at [lsearch -exact $arguments -min]] >= 0} {
      lappend holds [lindex $arguments $at+1]
    }
  }
  if {$clock eq "" || ![dict exists $clock_periods $clock]} {
    return {}
  }
  set inputs  [lsort -unique -real [dict get $budgets set_input_delay]]
  set outputs [lsort -unique -real [dict get $budgets set_output_delay]]
  set cycle "of the [dict get $clock_periods $clock] ps $clock cycle outside the block"
  if {$inputs eq $outputs} {
    set text "[join $inputs " or "] ps $cycle"
  } elseif {![llength $outputs]} {
    set text "Inputs [join $inputs " or "] ps $cycle"
  } elseif {![llength $inputs]} {
    set text "Outputs [join $outputs " or "] ps $cycle"
  } else {
    set text "Inputs [join $inputs " or "] ps and outputs [join $outputs " or "] ps $cycle"
  }
  if {[llength $holds]} {
    append text ", [join [lsort -unique -real $holds] " or "] ps for hold"
  }
  return [wrap_comment $text]
}

# ------------------------------------------------------------------------------
# Child interpreter
# ------------------------------------------------------------------------------

set child [interp create]
$child eval { unset -nocomplain ::env(RS_SCAN_FREE) }
foreach command [$child eval { info commands }] {
  if {$command in {unknown source exec open file cd exit}} {
    $child hide $command
  }
}
$child alias unknown apply {{command args} { error "no flat form of the command '$command'" }}
$child alias source sourced
$child alias at_mean_arrival reference
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                 set_clock_transition set_propagated_clock set_clock_groups set_clock_sense
                 set_case_analysis set_driving_cell set_drive set_input_transition set_load
                 set_timing_derate set_operating_conditions set_input_delay set_output_delay
                 set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
                 set_max_transition set_max_capacitance set_max_fanout set_ideal_network
                 set_clock_gating_check set_sense group_path} {
  $child alias $command emit $command
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
               all_inputs all_outputs all_clocks all_registers} {
  $child alias $query object $query
}

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

# Blocks of the output: {comment LINES} or {commands LIST}. Comment
# paragraphs wait in pending, as {kind LINES touching}, until a command
# writes something; those right above an if that writes nothing are dropped.
set blocks {}
set pending {}
set paragraph {}
set gap 1

proc close_paragraph {} {
  global paragraph pending
  if {[llength $paragraph]} {
    lappend pending [list comment $paragraph 0]
    set paragraph {}
  }
}

proc run_chunk {chunk} {
  global child emitted pending paragraph blocks gap
  set touching [llength $paragraph]
  close_paragraph
  if {$touching} {
    lset pending end 2 1
  }
  set emitted {}
  if {[catch { $child eval $chunk } message]} {
    error "flatten: $message\n    in: [lindex [split $chunk \n] 0]"
  }
  if {![llength $emitted]} {
    if {[regexp {^\s*if\s} $chunk]} {
      while {[llength $pending] && [lindex $pending end 2]} {
        set pending [lrange $pending 0 end-1]
      }
    }
    return
  }
  foreach item $pending {
    lassign $item kind lines touching
    if {$kind eq "comment"} {
      set lines [signoff_comment $lines]
    }
    if {[llength $lines]} {
      lappend blocks [list comment $lines $touching]
      set gap 1
    }
  }
  set pending {}
  if {$gap || [lindex $blocks end 0] ne "commands"} {
    lappend blocks [list commands $emitted]
  } else {
    lset blocks end 1 [concat [lindex $blocks end 1] $emitted]
  }
  set gap 0
}

set lines [split [read_file $sdc_file] \n]
if {[regexp {^# =+$} [lindex $lines 0]] && [regexp {^# =+$} [lindex $lines 2]]} {
  set lines [lrange $lines 3 end]
}
set chunk ""
foreach line $lines {
  if {$chunk ne ""} {
    append chunk \n $line
  } elseif {[string trim $line] eq ""} {
    close_paragraph
    set gap 1
    continue
  } elseif {[string match #* [string trim $line]]} {
    lappend paragraph [string trim $line]
    continue
  } else {
    set chunk $line
  }
  if {[info complete $chunk]} {
    run_chunk $chunk
    set chunk ""
  }
}
if {$chunk ne ""} {
  error "flatten: $sdc_file ends inside a command"
}
foreach clock [dict keys [dict get $facts reference]] {
  if {$clock ni $referenced} {
    error "flatten: the session gives a reference of $clock, which the SDC never asks for"
  }
}

# ------------------------------------------------------------------------------
# Settings of the sign-off session
# ------------------------------------------------------------------------------

# The clocks run through the routed tree, after the last clock command
set last 0
foreach at [lsearch -all -index 0 $blocks commands] {
  foreach command [lindex $blocks $at 1] {
    if {[lindex $command 0] in {create_clock set_clock_uncertainty}} {
      set last $at
    }
  }
}
set propagate [list [list set_propagated_clock {} \
  "set_propagated_clock [object_text [object get_clocks [dict get $facts propagated]]]"]]
set blocks [linsert $blocks $last+1 [list comment {{# Clocks of the routed tree}} 1] [list commands $propagate]]

# Derates, early and late, are those of on-chip variation
foreach index [lsearch -all -index 0 $blocks commands] {
  set found [lsearch -index 0 [lindex $blocks $index 1] set_timing_derate]
  if {$found >= 0} {
    set commands [lindex $blocks $index 1]
    set commands [linsert $commands $found [list set_operating_conditions {} \
      "set_operating_conditions -analysis_type on_chip_variation"]]
    lset blocks $index 1 $commands
    break
  }
}

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

set name [file tail $out_file]
set mode [dict get $facts mode]
set corner [dict get $facts corner]
set title [expr {$mode eq "func" ? "Functional mode" : "Scan shift mode"}]
set rule "# [string repeat = 78]"

set text [list $rule "# $name    $title constraints at $corner, flattened" $rule ""]
lappend text {*}[wrap_comment "Written by [dict get $facts script] from $sdc_file, with the port\
  references that its helper picks on [dict get $facts layout] with the parasitics of\
  [file tail [dict get $facts spef]] at $corner. Edit the project SDC, not this file."]
lappend text "#"
lappend text {*}[wrap_comment "Sign-off also times recovery, removal and clock gating checks,\
  which are settings of the timer."]

set previous ""
foreach block $blocks {
  lassign $block kind content touching
  if {$kind eq "comment"} {
    lappend text ""
    lappend text {*}$content
    set previous [expr {$touching ? "label" : "comment"}]
    continue
  }
  if {$previous ne "label"} {
    lappend text ""
  }
  set comment_at [llength $text]
  foreach command $content {
    lappend text [lindex $command 2]
  }
  set budget [budget_comment $content]
  if {[llength $budget] && $previous eq "label"} {
    set text [linsert $text $comment_at {*}$budget]
  }
  set previous commands
}

set channel [open $out_file w]
puts $channel [join $text \n]
close $channel
puts "flatten: wrote $out_file"
