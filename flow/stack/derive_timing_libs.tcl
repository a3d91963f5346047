# ==============================================================================
# derive_timing_libs.tcl    Sequential libraries with clock gates timed open
# ==============================================================================
#
# Usage: tclsh flow/stack/derive_timing_libs.tcl KIT_PLATFORM_DIR OUT_DIR

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh derive_timing_libs.tcl KIT_PLATFORM_DIR OUT_DIR"
  exit 2
}
lassign $argv kit out
set kit [file normalize $kit]
set out [file normalize $out]

set flavours {LVT SLVT}   ;# the L and SL cells of the netlist
set corners  {SS TT FF}

# The kit's clock gates carry this condition on their arcs from CLK to GCLK.
# OpenSTA then propagates no rising clock edge through a gate whose SE input
# is held at 1 (shift mode), so every register behind it is left unclocked.
# Only the arcs lose it: the pulse width checks and the power groups keep
# theirs. The line is blanked, not deleted, so that the file diffs line for
# line against the kit's.
set gate_cells {ICGx*_ASAP7_75t_*}
set condition  {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$}

proc fail {message} {
  puts stderr "derive_timing_libs: ERROR: $message"
  exit 1
}

# ------------------------------------------------------------------------------
# One library
# ------------------------------------------------------------------------------

proc derive {source target} {
  set channel [open $source r]
  set lines [split [read $channel] "\n"]
  close $channel

  set groups {}
  set related {}
  set types {}
  set changed {}
  set output {}
  foreach line $lines {
    set opens [regexp -all {\{} $line]
    if {[regexp {^\s*([A-Za-z_]+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> kind name]} {
      lappend groups [list $kind $name]
      lappend related ""
      lappend types ""
      incr opens -1
    }
    for {} {$opens > 0} {incr opens -1} {
      lappend groups {{} {}}
      lappend related ""
      lappend types ""
    }
    if {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> pin]} {
      lset related end $pin
    }
    if {[regexp {^\s*timing_type\s*:\s*"?([^";]+)"?\s*;} $line -> type]} {
      lset types end $type
    }
    if {[regexp $::condition $line]} {
      set cell [lindex $groups 1 1]
      set type [lindex $types end]
      if {[lindex $groups 1 0] eq "cell" && [string match $::gate_cells $cell]
          && [lindex $groups end 0] eq "timing" && [lindex $related end] eq "CLK"
          && [string match combinational* $type]} {
        regexp {^\s*} $line indent
        set line $indent
        dict lappend changed $cell "[lindex $groups end-1 1] $type"
      }
    }
    for {set closes [regexp -all {\}} $line]} {$closes > 0} {incr closes -1} {
      if {![llength $groups]} {
        fail "[file tail $source]: a brace closes no group"
      }
      set groups  [lrange $groups 0 end-1]
      set related [lrange $related 0 end-1]
      set types   [lrange $types 0 end-1]
    }
    lappend output $line
  }
  if {[llength $groups] != 0} {
    fail "[file tail $source]: [llength $groups] groups left open at the end"
  }

  if {![dict size $changed]} {
    fail "[file tail $source]: no clock gate with the condition on its clock arcs"
  }
  set channel [open $target w]
  puts -nonewline $channel [join $output "\n"]
  close $channel
  return $changed
}

# ------------------------------------------------------------------------------
# Every flavour and corner
# ------------------------------------------------------------------------------

file mkdir $out
set manifest {}
foreach vt $flavours {
  foreach corner $corners {
    set found [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    if {[llength $found] != 1} {
      fail "[llength $found] SEQ libraries of $vt at $corner in $kit/lib/NLDM, one expected"
    }
    set source [lindex $found 0]
    set target $out/[file tail $source]
    set changed [derive $source $target]
    set kinds {}
    set lines 0
    dict for {cell groups} $changed {
      foreach kind $groups {
        dict incr kinds $kind
        incr lines
      }
    }
    set summary [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] ", "]
    set note [format "%-40s %2d clock gates, %2d arcs freed (%s)" \
                [file tail $source] [dict size $changed] $lines $summary]
    puts $note
    lappend manifest $note
    foreach cell [lsort [dict keys $changed]] {
      lappend manifest [format "  %-24s %s" $cell [join [dict get $changed $cell] " "]]
    }
  }
}

set channel [open $out/TIMING_MANIFEST.txt w]
puts $channel "Condition blanked on the clock gates' arcs from CLK: when : \"(ENA) + (!ENA * SE)\""
puts $channel "Source: $kit/lib/NLDM"
puts $channel [join $manifest "\n"]
close $channel
