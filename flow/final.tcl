# ==============================================================================
# final.tcl    Extraction and timing ECO on the routed layout
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source_hooks

read_corner_libraries
read_db  $route_db
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source   $rc_script

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set rules [file join $platform_dir rcx_patterns.rules]
hook_extract $rules 0
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------------------
# Timing ECO
# ------------------------------------------------------------------------------

# The routed tree is evened out first, since routing and the hold buffers
# spread its skew well beyond what the builder left. Its rounds are judged
# with no hold uncertainty, because the hold repair below restores the
# margin. With it, run 16's second round, which took core_clk from 60.7 to
# 57.9 ps of skew, was undone for a hold miss of 4.2 ps.
set sdc_text [read [set sdc_channel [open $sdc_file]]]
close $sdc_channel
set hold_uncertainty [dict create]
foreach {line value clock} [regexp -all -inline {set_clock_uncertainty\s+-hold\s+([0-9.]+)\s+\[get_clocks\s+(\w+)\]} $sdc_text] {
  dict set hold_uncertainty $clock $value
}
dict for {clock value} $hold_uncertainty {
  set_clock_uncertainty -hold 0 [get_clocks $clock]
}
hook_routed_clock_repair $clock_max_skew $rules
dict for {clock value} $hold_uncertainty {
  set_clock_uncertainty -hold $value [get_clocks $clock]
}
report_clock_skew

# ------------------------------------------------------------------------------
# Hold as sign-off reads it
# ------------------------------------------------------------------------------

# The router's own extraction gives short nets more capacitance than OpenRCX,
# which sign-off runs, so it read hold up to 3.7 ps more optimistically at
# the worst endpoints of run 11. Before each repair, OpenRCX extracts the
# layout, and every endpoint near the margin whose slack it reads lower gets
# the difference added to the hold uncertainty at its clock pin. The repair
# then aims at the slack that sign-off reads. A second pass corrects the
# nets that the first repair made.
set rcx_script [file join [file dirname [info script]] extract_rcx.tcl]
set rcx_window 40
set rcx_reach  [expr {$routed_hold_margin + 6}]

proc correlate_hold {pass rules} {
  global final_db rcx_script rcx_window rcx_reach hold_uncertainty
  set stem     [file join [file dirname $final_db] rcx_pass$pass]
  file mkdir [file dirname $final_db]
  write_def $stem.def
  exec env RCX_DEF=$stem.def RCX_SPEF=$stem.spef openroad -threads 4 -no_splash -exit \
    $rcx_script >@ stdout 2>@ stderr

  set router_slack [dict create]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $rcx_window] {
    dict set router_slack [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }

  read_spef $stem.spef
  set clock_pin_delta [dict create]
  set rows {}
  set rcx_ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $rcx_reach]
  foreach path_end $rcx_ends {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack    [get_property $path_end slack]
    if {![dict exists $router_slack $endpoint]} {
      error "hold at $endpoint reads $slack ps with OpenRCX and over $rcx_window ps with the router's extraction"
    }
    set delta     [expr {[dict get $router_slack $endpoint] - $slack}]
    set clock_pin [get_full_name [get_property $path_end endpoint_clock_pin]]
    set clock     [get_name [get_property $path_end endpoint_clock]]
    if {![dict exists $hold_uncertainty $clock]} {
      error "the constraints give $clock no hold uncertainty"
    }
    lappend rows [list $endpoint [dict get $router_slack $endpoint] $slack]
    if {$delta > 0 && (![dict exists $clock_pin_delta $clock_pin] || $delta > [lindex [dict get $clock_pin_delta $clock_pin] 0])} {
      dict set clock_pin_delta $clock_pin [list $delta $clock]
    }
  }

  set channel [open $stem.rpt w]
  puts $channel [format "%-90s %10s %10s" "endpoint within $rcx_reach ps at OpenRCX" router OpenRCX]
  foreach row [lsort -real -index 2 $rows] {
    puts $channel [format "%-90s %10.2f %10.2f" {*}$row]
  }
  dict for {clock_pin entry} $clock_pin_delta {
    lassign $entry delta clock
    set_clock_uncertainty -hold [expr {[dict get $hold_uncertainty $clock] + $delta}] [get_pins $clock_pin]
    puts $channel [format "uncertainty %-80s +%.2f" $clock_pin $delta]
  }
  close $channel
  puts "final: pass $pass, [llength $rcx_ends] endpoints within $rcx_reach ps at OpenRCX, [dict size $clock_pin_delta] clock pins given more hold uncertainty"

  hook_extract $rules 0
  report_worst_slack -min -digits 1
}

# Repairs on the extracted layout reroute only the nets that they touch
# ------------------------------------------------------------------------------
# Hold ECO
# ------------------------------------------------------------------------------

# Where the rows near a memory pin are full, the repair finds no room for a
# hold cell and leaves the endpoint short, and each of its rounds is then
# undone, since the worst slack does not move (the write data of port 0's
# context file in run 12). Each endpoint still below zero gets a hold cell in
# the place of the nearest filler wide enough, and the router wires the
# changed nets again. An endpoint whose setup slack could not pay for the
# cell stops the stage.
set eco_hold_cell  HB2xp67_ASAP7_75t_L
set eco_reach      20
set eco_setup_need 60
set eco_most       20

proc patch_hold {rules} {
  global eco_hold_cell eco_reach eco_setup_need eco_most filler_cells
  hook_extract $rules 0
  set short [find_timing_paths -path_delay min -group_path_count [expr {$eco_most + 1}] -endpoint_path_count 1 -slack_max 0]
  if {[llength $short] == 0} {
    return
  }
  if {[llength $short] > $eco_most} {
    error "more than $eco_most endpoints are short of hold after the repair"
  }

  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set width  [[[ord::get_db] findMaster $eco_hold_cell] getWidth]
  set reach  [expr {$eco_reach * $dbu}]
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $filler_cells && [[$inst getMaster] getWidth] >= $width} {
      lappend fillers $inst
    }
  }

  foreach path_end $short {
    set endpoint [get_property $path_end endpoint]
    set name     [get_full_name $endpoint]
    set setup    [get_property [lindex [find_timing_paths -path_delay max -to $endpoint] 0] slack]
    if {$setup < $eco_setup_need} {
      error "hold ECO: $name has only $setup ps of setup slack"
    }
    set driver [get_pins -of_objects [get_nets -of_objects $endpoint] -filter "direction==output"]
    lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] driver_x driver_y

    set nearest ""
    set distance $reach
    foreach filler $fillers {
      lassign [$filler getLocation] x y
      set d [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$d < $distance} {
        set nearest  $filler
        set distance $d
      }
    }
    if {$nearest eq ""} {
      error "hold ECO: no filler within $eco_reach um of the driver of $name"
    }
    lassign [$nearest getLocation] x y
    set orient [$nearest getOrient]
    set fillers [lsearch -all -inline -not -exact $fillers $nearest]
    odb::dbInst_destroy $nearest

    set buffer    [insert_buffer -buffer_cell $eco_hold_cell -load_pins $endpoint \
                     -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                     -buffer_name hold_eco -net_name hold_eco]
    set db_buffer [sta::sta_to_db_inst $buffer]
    $db_buffer setOrient $orient
    $db_buffer setLocation $x $y
    $db_buffer setPlacementStatus PLACED
    puts "final: hold ECO at $name, [get_full_name $buffer] in place of a filler [expr {double($distance) / $dbu}] um from its driver, setup slack $setup ps"
  }

  filler_placement $filler_cells
  detailed_route
  set faults [check_wiring]
  if {$faults > 0} {
    error "hold ECO: $faults wiring faults after routing"
  }
  hook_extract $rules 0
  report_worst_slack -min -digits 1
}

unset_dont_use $hold_cells
foreach pass {1 2} {
  correlate_hold $pass $rules
  hook_routed_timing_repair $rules $routed_hold_margin
  patch_hold $rules
}
set_dont_use $hold_cells

# ------------------------------------------------------------------------------
# Checks and views
# ------------------------------------------------------------------------------

# The views are written before the last extraction, which may drop the
# router's patches
file mkdir [file dirname $final_db]
check_placement -verbose
check_antennas

# Markers and faults do not stop the stage: the route check after it fails
# on them unless flow/pending lists them
lassign [hook_route_faults [file rootname $final_db].drc.rpt] markers faults
set summary "final route: router_markers $markers wiring_faults $faults"
set channel [open [file rootname $final_db].route.rpt w]
puts $channel $summary
close $channel
puts $summary

global_connect
write_stage $final_db
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file rootname $final_db].v

hook_extract $rules 1
write_spef [file rootname $final_db].spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end \
  > [file rootname $final_db].hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
