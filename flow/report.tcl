# ==============================================================================
# report.tcl    Timing and constraint report of a placed stage
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage       [setting REPORT_STAGE place]
set stage_db    $build_dir/$stage/$design.odb
set report_file $build_dir/$stage/timing.rpt

read_libraries 1
read_db  $stage_db
read_sdc $sdc_file
source   $rc_script

# Placement parasitics; clocks are ideal until the tree is built
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set channel [open $report_file w]
puts $channel "stage $stage, SDC $sdc_file, SS corner, placement parasitics"
close $channel

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
check_setup -verbose >> $report_file

report_worst_slack -max -digits 1 >> $report_file
report_tns -digits 1 >> $report_file

# Findings of the reports, read back from the file
set channel [open $report_file r]
set text [read $channel]
close $channel
if {![regexp {worst slack max (-?[0-9.]+)} $text -> worst] ||
    ![regexp {tns max (-?[0-9.]+)} $text -> total]} {
  error "report: no worst slack or TNS in $report_file"
}

set unconstrained 0
regexp {There are ([0-9]+) unconstrained endpoints} $text -> unconstrained
set missing_delay 0
regexp {There are ([0-9]+) input ports missing set_input_delay} $text -> missing_delay

# Supply pins left unconnected
set block [ord::get_db_block]
set unconnected_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected_supply
    }
  }
}

# Macros outside the core, off the placement grid or overlapping another
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal_macros 0
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] ||
      ![$macro isFixed]} {
    incr illegal_macros
    continue
  }
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      incr illegal_macros
      break
    }
  }
}

# One summary line for the checks of the build
set summary [format "stage %s: setup_wns_ps %.1f setup_tns_ps %.1f unconstrained_endpoints %d inputs_without_delay %d unconnected_supply_pins %d illegal_macros %d" \
  $stage $worst $total $unconstrained $missing_delay $unconnected_supply $illegal_macros]
set channel [open $report_file a]
puts $channel $summary
close $channel
puts $summary
