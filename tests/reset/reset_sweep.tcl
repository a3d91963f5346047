# ==============================================================================
# reset_sweep.tcl    Bench resets from random and unknown start states
# ==============================================================================

package require cmdline

set usage "tclsh reset_sweep.tcl -simulate CMD -random-start OPTIONS -files F -work DIR \[-jobs N\] \[-limit S\]"
set options {
  {simulate.arg     ""  "simulator command, with a file list and a top added"}
  {random-start.arg ""  "options of a random start state, the seed appended to the last"}
  {files.arg        ""  "file list of the bench"}
  {work.arg         ""  "folder of the runs"}
  {jobs.arg         2   "runs at once"}
  {limit.arg        600 "seconds a run may take"}
}
if {[catch {array set arg [cmdline::getoptions argv $options $usage]} message]} {
  puts stderr $message
  exit 2
}
foreach name {simulate random-start files work} {
  if {$arg($name) eq ""} {
    puts stderr "reset sweep: -$name is missing\n$usage"
    exit 2
  }
}

set root [pwd]
set top  read_splitter_tb
set work [file normalize $arg(work)]
file mkdir $work

# ------------------------------------------------------------------------------
# Planted fault
# ------------------------------------------------------------------------------

# The tick counter of the hold-off keeps its start state through the core
# reset, so the hold-off ends early from a random start
set fault_file   rs_timeout.sv
set fault_line   "      now         <= '0;\n"
set fault_expect {ERROR \[cycle \d+, \d+\] port \d: request issued [0-9.]+ ticks after the core reset, inside the hold-off}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# The bench's file list with every RTL file taken from a faulty copy
proc faulty_files {files work} {
  global fault_file fault_line root
  set copy [file join $work fault rtl]
  file delete -force $copy
  file mkdir $copy
  set lines {}
  foreach line [split [read_text $files] "\n"] {
    if {[regexp {^rtl/(\S+)$} $line -> name]} {
      file copy -force [file join $root rtl $name] [file join $copy $name]
      lappend lines [file join $copy $name]
    } elseif {[regexp {^\+incdir\+(\S+)$} $line -> folder]} {
      lappend lines "+incdir+[file join $root $folder]"
    } elseif {[regexp {^[^/+\s]\S*$} $line]} {
      lappend lines [file join $root $line]
    } else {
      lappend lines $line
    }
  }
  set path [file join $copy $fault_file]
  if {![file exists $path]} {
    error "the planted fault's file $fault_file is not in the bench's file list"
  }
  set text [read_text $path]
  set first [string first $fault_line $text]
  if {$first < 0 || [string first $fault_line $text [expr {$first + 1}]] >= 0} {
    error "the planted fault's line is not found once in $fault_file"
  }
  write_text $path [string replace $text $first [expr {$first + [string length $fault_line] - 1}]]
  set list [file join $work fault files.f]
  write_text $list "[join $lines \n]\n"
  return $list
}

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# name, file list, simulator options, plusargs, expected failure (empty: pass)
set runs {}
set start_args {+test=reset_start +ref_period_ns=0.1}
lappend runs [list start_unknown $arg(files) {--seed 1} [list {*}$start_args +seed=1] ""]
foreach seed {1 2 3} {
  set random [lreplace $arg(random-start) end end "[lindex $arg(random-start) end]$seed"]
  lappend runs [list start_random_$seed $arg(files) [list --seed $seed {*}$random] \
                  [list {*}$start_args +seed=$seed] ""]
}
lappend runs [list start_slow_reference $arg(files) {--seed 4} {+test=reset_start +ref_period_ns=1 +seed=4} ""]
lappend runs [list tick_transfer $arg(files) {--seed 1} {+test=reset +ref_period_ns=0.25} ""]
if {[catch {faulty_files $arg(files) $work} faulty]} {
  puts "FAIL  planted fault: $faulty"
  exit 1
}
set random [lreplace $arg(random-start) end end "[lindex $arg(random-start) end]1"]
lappend runs [list fault_holdoff_start $faulty [list --seed 1 {*}$random] [list {*}$start_args +seed=1] \
                $fault_expect]

set queue   $runs
set running 0
set failed  0
array set started {}

proc start_next {} {
  global queue running arg top work started
  while {$running < $arg(jobs) && [llength $queue] > 0} {
    set queue [lassign $queue run]
    lassign $run name files options plusargs expect
    set log [file join $work $name.log]
    set command [list timeout $arg(limit) {*}$arg(simulate) -f $files --top $top {*}$options {*}$plusargs]
    write_text $log.cmd "$command\n"
    if {[catch {open |[list {*}$command 2>@1] r} channel]} {
      finish $name $expect $log "" 127 "cannot start: $channel"
      continue
    }
    fconfigure $channel -blocking 0 -translation binary
    set started($name) [clock milliseconds]
    set output [open $log w]
    fileevent $channel readable [list collect $channel $output $name $expect $log]
    incr running
  }
}

proc collect {channel output name expect log} {
  global running
  puts -nonewline $output [read $channel]
  if {![eof $channel]} {
    return
  }
  fconfigure $channel -blocking 1
  set status 0
  if {[catch {close $channel} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 1}]
  }
  close $output
  incr running -1
  finish $name $expect $log [read_text $log] $status ""
  start_next
}

# A run passes on exit 0 with the bench's pass line and no failure line. A
# planted fault passes only when the run fails with its own message.
proc finish {name expect log text status problem} {
  global failed started
  set seconds [expr {[info exists started($name)] ? ([clock milliseconds] - $started($name)) / 1000.0 : 0.0}]
  set passed [regexp -line {^BENCH PASS$} $text]
  set failing [regexp -line {^BENCH FAIL} $text]
  if {$problem ne ""} {
    set verdict "FAIL  $name: $problem"
  } elseif {$expect eq ""} {
    if {$status == 0 && $passed && !$failing} {
      set verdict "PASS  $name"
    } elseif {$status == 124} {
      set verdict "FAIL  $name: no end within the time limit"
    } else {
      set verdict "FAIL  $name: exit $status, [expr {$passed ? {} : {no pass line, }}][llength [regexp -all -inline -line {^ERROR \[} $text]] errors"
    }
  } else {
    if {$status != 0 && $status != 124 && $failing && [regexp -line -- $expect $text line]} {
      set verdict "PASS  $name: caught, $line"
    } else {
      set verdict "FAIL  $name: the planted fault was not caught (exit $status)"
    }
  }
  if {[string match FAIL* $verdict]} {
    incr failed
    foreach line [lrange [regexp -all -inline -line {^ERROR .*$} $text] 0 4] {
      puts "      $line"
    }
  }
  puts [format "%-70s %6.1f s  %s" $verdict $seconds $log]
}

start_next
while {$running > 0} {
  vwait running
}

puts "reset sweep: [llength $runs] runs, $failed failed"
exit [expr {$failed == 0 ? 0 : 1}]
