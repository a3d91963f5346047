# ==============================================================================
# floorplan.tcl    Core, macros, pins, taps and scan flops
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_libraries 1
read_verilog $netlist
link_design  $design

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Numbers in an instance path, leaving out macro sizes such as 256x128
proc path_numbers {name} {
  regsub -all {[0-9]+x[0-9]+} $name {} name
  return [regexp -all -inline {[0-9]+} $name]
}

# ------------------------------------------------------------------------------
# Measured area
# ------------------------------------------------------------------------------

# Flops count at the size of the scan twin that replaces them below, so the
# core is sized for the scan netlist.
proc cell_area {master} {
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$::db findMaster $twin]
  }
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [cell_area $master]}]
  } else {
    set cell_area  [expr {$cell_area + [cell_area $master]}]
  }
}

# Taps and hold buffers take the flavour of the most common flop
set flavour [flop_flavour]

# ------------------------------------------------------------------------------
# Core and die
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    set site [[$inst getMaster] getSite]
    break
  }
}

# The core was sized at RTL freeze (commit 0ad3e8c) to 58% utilization of
# the cell and macro area at an aspect of 1.5, and keeps that outline for any
# later netlist, so that the block's size and its bump lattice do not move.
# A fill off the target is laid out all the same, and the floorplan check
# fails on it unless the pending list names the miss.
lassign $core_outline core_width core_height
set core_filled [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: %.2f%% of the frozen core, target %.1f%%" $core_filled $core_utilization]

set core_llx    $core_margin
set core_lly    $core_margin
set core_urx    [expr {$core_llx + $core_width}]
set core_ury    [expr {$core_lly + $core_height}]
set die_width   [expr {$core_urx + $core_margin}]
set die_height  [expr {$core_ury + $core_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site      [$site getName]

if {[file exists $tracks_script]} {
  source $tracks_script
} else {
  make_tracks
}

# ------------------------------------------------------------------------------
# Reassembly banks
# ------------------------------------------------------------------------------

# Two columns of eight banks, flush with the west and east core edges. Each
# lane's four banks stand in two mirrored pairs, one above the other, with their
# pins facing one vertical channel: lanes 0 and 1 in the west column, 2 and 3
# in the east, lanes 1 and 2 on the channels nearer the centre. Upright only,
# since the M4 pins cannot be reached on a rotated edge.
lassign $macro_halo halo_x halo_y
set m4_pitch [expr {[um [lindex [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] 2]]}]

set banks         [instances_of fakeram_256x128]
set bank_width    [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height   [um [[[lindex $banks 0] getMaster] getHeight]]
set pair_width    [expr {2 * $bank_width + $bank_channel}]
set column_width  [expr {2 * $pair_width}]
set row_gap       [expr {2 * $halo_y}]
set upper_y       [snap [expr {$core_ury - $bank_height}] $m4_pitch]
set lower_y       [snap [expr {$upper_y - $row_gap - $bank_height}] $m4_pitch]
set strip_height  [expr {$lower_y - $core_lly}]
if {$strip_height < $strip_min_height} {
  error "floorplan: south strip of [format %.2f $strip_height] um under the bank columns"
}

set channels {}
foreach bank $banks {
  set name [$bank getName]
  if {![regexp {g_group\\?\[([0-9]+)\\?\]\.g_lane\\?\[([0-9]+)\\?\]} $name -> group lane]} {
    error "floorplan: bank $name names no group and lane"
  }
  if {$lane < 2} {
    set pair_x [expr {$core_llx + $lane * $pair_width}]
  } else {
    set pair_x [expr {$core_urx - (4 - $lane) * $pair_width}]
  }
  set side [expr {$group % 2}]
  set x    [expr {$pair_x + $side * ($bank_width + $bank_channel)}]
  set y    [expr {$group < 2 ? $lower_y : $upper_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation [expr {$side ? "R0" : "MY"}]
  dict lappend channels $pair_x $bank
}

# ------------------------------------------------------------------------------
# Pin edges clear of the vertical tracks
# ------------------------------------------------------------------------------

# A register file's pins are 24 nm wide M4 stubs on one edge, 48 nm from the
# ends of its own M4 supply stripes. Where an M3 or M5 track crosses a pin,
# the router drops a via on it whose enclosure breaks the spacing to those
# stripes, so each file is moved, by less than a track period, until no
# vertical track comes within 4 nm of its pins. Direction 1 moves east,
# -1 west.
proc pin_edge {master} {
  set low  1e9
  set high -1e9
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set low  [expr {min($low, [$box xMin])}]
        set high [expr {max($high, [$box xMax])}]
      }
    }
  }
  return [list $low $high]
}

proc clear_of_tracks {master x orient direction} {
  set dbu    [$::block getDbUnitsPerMicron]
  set width  [$master getWidth]
  set x      [expr {round($x * $dbu)}]
  set margin [expr {round(0.004 * $dbu)}]
  lassign [pin_edge $master] low high
  set tracks {}
  foreach layer {M3 M5} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    lassign [$grid getGridPatternX 0] origin count step
    lappend tracks [list $origin $step]
  }
  for {set shift 0} {$shift < round(0.3 * $dbu)} {incr shift} {
    set left [expr {$x + $direction * $shift}]
    if {$orient eq "MY"} {
      set pin_low  [expr {$left + $width - $high - $margin}]
      set pin_high [expr {$left + $width - $low + $margin}]
    } else {
      set pin_low  [expr {$left + $low - $margin}]
      set pin_high [expr {$left + $high + $margin}]
    }
    set crossed 0
    foreach pair $tracks {
      lassign $pair origin step
      set next [expr {$origin + int(ceil(double($pin_low - $origin) / $step)) * $step}]
      if {$next <= $pin_high} {
        set crossed 1
      }
    }
    if {!$crossed} {
      return [expr {double($left) / $dbu}]
    }
  }
  error "floorplan: no place clear of the tracks for [$master getName] near [expr {double($x) / $dbu}]"
}

# ------------------------------------------------------------------------------
# Tag context and open-read register files
# ------------------------------------------------------------------------------

# South edge: four port spans, west to east, with the clock and reset pins
# between ports 1 and 2
set clock_gap    4.32
set die_centre   [expr {$die_width / 2}]
set port_width   [expr {($die_centre - $clock_gap / 2 - $core_llx) / 2}]
for {set port 0} {$port < 4} {incr port} {
  if {$port < 2} {
    set start [expr {$core_llx + $port * $port_width}]
  } else {
    set start [expr {$die_centre + $clock_gap / 2 + ($port - 2) * $port_width}]
  }
  set port_span($port) [list $start [expr {$start + $port_width}]]
}

# Each port's context file stands at the outer end of its span, flush with the
# south edge, pins towards the port's logic
foreach regfile [instances_of fakeregfile_128x64] {
  set port  [lindex [path_numbers [$regfile getName]] end]
  set width [um [[$regfile getMaster] getWidth]]
  lassign $port_span($port) start end
  if {$port < 2} {
    set x [clear_of_tracks [$regfile getMaster] $start MY 1]
    set orient MY
  } else {
    set x [clear_of_tracks [$regfile getMaster] [expr {$end - $width}] R0 -1]
    set orient R0
  }
  place_macro -macro_name [$regfile getName] -location [list $x $core_lly] -orientation $orient
  set regfile_span($port) [list $x [expr {$x + $width}]]
}

# Open-read files: a mirrored pair at the north edge, beside the west column
set open_files [instances_of fakeregfile_64x64]
set open_width [um [[[lindex $open_files 0] getMaster] getWidth]]
set open_height [um [[[lindex $open_files 0] getMaster] getHeight]]
set open_x     [expr {$core_llx + $column_width + 2 * $halo_x}]
set open_y     [snap [expr {$core_ury - $open_height}] $m4_pitch]
foreach regfile $open_files side {0 1} {
  set orient [expr {$side ? "R0" : "MY"}]
  set x [clear_of_tracks [$regfile getMaster] [expr {$open_x + $side * ($open_width + $bank_channel)}] $orient 1]
  place_macro -macro_name [$regfile getName] -location [list $x $open_y] -orientation $orient
}
dict lappend channels $open_x {*}$open_files

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# Rows are cut around every macro by its halo; the tap cell also ends each row
set tap [[$db findMaster TAPCELL_ASAP7_75t_$flavour] getName]

tapcell \
  -tapcell_master $tap \
  -endcap_master  $tap \
  -distance       25 \
  -halo_width_x   $halo_x \
  -halo_width_y   $halo_y

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

proc blockage {x1 y1 x2 y2} {
  return [odb::dbBlockage_create $::block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
                                          [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
}

# The halo rings hold no rows; blocking them keeps global placement from
# parking cells where legalization finds no site
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x1  [um [$box xMin]]
  set y1  [um [$box yMin]]
  set x2  [um [$box xMax]]
  set y2  [um [$box yMax]]
  set ox1 [expr {max($core_llx, $x1 - $halo_x)}]
  set oy1 [expr {max($core_lly, $y1 - $halo_y)}]
  set ox2 [expr {min($core_urx, $x2 + $halo_x)}]
  set oy2 [expr {min($core_ury, $y2 + $halo_y)}]
  foreach ring [list [list $ox1 $oy1 $x1 $oy2] [list $x2 $oy1 $ox2 $oy2] \
                     [list $x1 $oy1 $x2 $y1]   [list $x1 $y2 $x2 $oy2]] {
    lassign $ring rx1 ry1 rx2 ry2
    if {$rx2 > $rx1 && $ry2 > $ry1} {
      blockage {*}$ring
    }
  }
}

# Channels keep room for the registers at the macro pins and their hold
# buffers, about five an input, and no other logic. Clock and other wide nets
# do not count towards the registers. The blockage stops short of the end caps.
set buffer_area [cell_area [$db findMaster BUFx2_ASAP7_75t_$flavour]]
puts "channel            registers um2   hold room um2   rows um2   max density"
dict for {pair_x macros} $channels {
  set width  [um [[[lindex $macros 0] getMaster] getWidth]]
  set x1     [expr {$pair_x + $width}]
  set x2     [expr {$x1 + $bank_channel}]
  set y1     $core_ury
  set y2     $core_lly
  set cells  {}
  set inputs 0
  foreach macro $macros {
    set y1 [expr {min($y1, [um [[$macro getBBox] yMin]])}]
    set y2 [expr {max($y2, [um [[$macro getBBox] yMax]])}]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 8} {
        continue
      }
      if {[$iterm isInputSignal]} {
        incr inputs
      }
      foreach other [$net getITerms] {
        if {![[[$other getInst] getMaster] isBlock]} {
          dict set cells [$other getInst] 1
        }
      }
    }
  }
  set register_area 0.0
  foreach cell [dict keys $cells] {
    set register_area [expr {$register_area + [cell_area [$cell getMaster]]}]
  }

  set row_x1 $x1
  set row_x2 $x2
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      continue
    }
    set box [$inst getBBox]
    set cx  [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set cy  [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
      if {$cx < ($x1 + $x2) / 2} {
        set row_x1 [expr {max($row_x1, [um [$box xMax]])}]
      } else {
        set row_x2 [expr {min($row_x2, [um [$box xMin]])}]
      }
    }
  }
  set hold_area [expr {5 * $inputs * $buffer_area}]
  set row_area  [expr {($row_x2 - $row_x1) * ($y2 - $y1)}]
  set density   [expr {min(90, int(ceil(100 * ($register_area + $hold_area) / $row_area)) + 10)}]
  [blockage $row_x1 $y1 $row_x2 $y2] setMaxDensity $density
  puts [format "%6.2f-%6.2f    %12.0f    %12.0f %10.0f    %6d%%" $row_x1 $row_x2 $register_area $hold_area $row_area $density]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc ports_matching {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Scan pins on M6, spread over the west and east edges in index order, so that
# chains stitched in horizontal bands reach them directly
set scan_count [llength [ports_matching scan_in*]]
for {set index 0} {$index < $scan_count} {incr index} {
  set y [expr {$core_lly + ($index + 0.5) * $core_height / $scan_count}]
  place_pin -pin_name "scan_in\[$index\]"  -layer M6 -location [list 0 $y]           -force_to_die_boundary
  place_pin -pin_name "scan_out\[$index\]" -layer M6 -location [list $die_width $y]  -force_to_die_boundary
}
place_pin -pin_name scan_en -layer M6 -location [list 0 [expr {$core_lly + $core_height / 2}]] -force_to_die_boundary

# A port's pins stay clear of the ground under its context file, whose wires
# would otherwise have to leave sideways through the margin below it
for {set port 0} {$port < 4} {incr port} {
  lassign $port_span($port) start end
  lassign $regfile_span($port) file_x1 file_x2
  if {$port < 2} {
    set start [expr {max($start, $file_x2 + $halo_x)}]
  } else {
    set end [expr {min($end, $file_x1 - $halo_x)}]
  }
  set_io_pin_constraint -pin_names [ports_matching pcie${port}_*] -region bottom:[format %.3f-%.3f $start $end]
}
set_io_pin_constraint \
  -pin_names {core_clk core_rst_n ref_clk ref_rst_n} \
  -region    bottom:[format %.3f-%.3f [expr {$die_centre - $clock_gap / 2}] [expr {$die_centre + $clock_gap / 2}]]

# North edge: descriptor, egress in the centre, status
set egress_pins [ports_matching egress_*]
set egress_span [expr {0.2 * [llength $egress_pins]}]
set egress_x1   [expr {$die_centre - $egress_span / 2}]
set egress_x2   [expr {$die_centre + $egress_span / 2}]
set_io_pin_constraint -pin_names $egress_pins -region top:[format %.3f-%.3f $egress_x1 $egress_x2]
set_io_pin_constraint -pin_names [ports_matching desc_*] \
  -region top:[format %.3f-%.3f [expr {$egress_x1 - 0.25 * [llength [ports_matching desc_*]]}] $egress_x1]
set_io_pin_constraint -pin_names [ports_matching status_*] \
  -region top:[format %.3f-%.3f $egress_x2 [expr {$egress_x2 + 0.25 * [llength [ports_matching status_*]]}]]

place_pins -hor_layers M6 -ver_layers M5

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

scan_swap

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set placed_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    set placed_cells [expr {$placed_cells + [cell_area $master]}]
  }
}
puts [format "core            %8.3f x %8.3f um (aspect %.3f)" $core_width $core_height [expr {$core_width / $core_height}]]
puts [format "die             %8.3f x %8.3f um" $die_width $die_height]
puts [format "cell area       %10.1f um2" $placed_cells]
puts [format "macro area      %10.1f um2" $macro_area]
puts [format "utilization     %10.2f %%" [expr {100 * ($placed_cells + $macro_area) / ($core_width * $core_height)}]]
puts [format "south strip     %10.2f um" $strip_height]
puts "macro                                              master               x        y      orient"
foreach master_name $macro_cells {
  foreach inst [instances_of $master_name] {
    set box [$inst getBBox]
    puts [format "%-50s %-18s %8.3f %8.3f  %s" [$inst getName] $master_name \
            [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
  }
}

write_stage $floorplan_db
