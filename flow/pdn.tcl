# ==============================================================================
# pdn.tcl    Power grid and bump feed points
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_libraries 0
read_db $floorplan_db

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# M6 and M7 carry the bump current across the block. Their straps start near
# 20% of the tracks; the IR drop result at SS sets the final share.
set rail_width       0.018
set m5_width         0.12
set m5_spacing       0.072
set m5_pitch         5.4
set m5_offset        0.3
set top_width        0.544
set top_pitch        5.44
set top_offset       1.36

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe  -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe  -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe  -grid core -layer M5 -width $m5_width  -spacing $m5_spacing -pitch $m5_pitch  -offset $m5_offset  -snap_to_grid
add_pdn_stripe  -grid core -layer M6 -width $top_width -pitch $top_pitch -offset $top_offset -snap_to_grid
add_pdn_stripe  -grid core -layer M7 -width $top_width -pitch $top_pitch -offset $top_offset -snap_to_grid

# Default V6 arrays stand 34 nm apart and the deck asks for 45
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Macro supply pins are M4 stripes across the whole macro; the M5 straps of the
# core grid pass over them and drop vias.
define_pdn_grid -name macros -macro -cells $macro_cells -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
# Track share of the top straps
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
puts "layer   straps   width um   track pitch um   tracks   share"
foreach layer_name {M6 M7} {
  set layer   [$tech findLayer $layer_name]
  set centres {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} {
          continue
        }
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set width  [expr {[$sbox yMax] - [$sbox yMin]}]
          set centre [expr {([$sbox yMax] + [$sbox yMin]) / 2}]
        } else {
          set width  [expr {[$sbox xMax] - [$sbox xMin]}]
          set centre [expr {([$sbox xMax] + [$sbox xMin]) / 2}]
        }
        if {$width == [ord::microns_to_dbu $top_width]} {
          dict set centres $centre $net_name
        }
      }
    }
  }
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
    set low  [$core yMin]
    set high [$core yMax]
  } else {
    lassign [$grid getGridPatternX 0] origin count step
    set low  [$core xMin]
    set high [$core xMax]
  }
  set tracks [expr {($high - $low) / $step}]
  set straps [dict size $centres]
  set share  [expr {100.0 * $top_width * $straps / ([um $step] * $tracks)}]
  set strap_centres($layer_name) $centres
  puts [format "%-5s   %6d   %8.3f   %14.3f   %6d   %5.1f%%" $layer_name $straps $top_width [um $step] $tracks $share]
}

# ------------------------------------------------------------------------------
# Bump feed points
# ------------------------------------------------------------------------------

# VDD and VSS bumps on a staggered 40 um array, VSS offset by half a pitch in x
# and y. Each bump lands on the M7 straps of its net under its 16 um pad.
set bump_pitch 40.0
set bump_pad   16.0
set core_llx   [um [$core xMin]]
set core_lly   [um [$core yMin]]
set core_urx   [um [$core xMax]]
set core_ury   [um [$core yMax]]
set centre_x   [expr {($core_llx + $core_urx) / 2}]
set centre_y   [expr {($core_lly + $core_ury) / 2}]
set half       [expr {$bump_pitch / 2}]

file mkdir [file dirname $pdn_db]
set bumps [open [file join [file dirname $pdn_db] bumps.txt] w]
puts $bumps "# net layer x_um y_um: bump feed points on the M7 straps"
set points {VDD {} VSS {}}
set bump_count {VDD 0 VSS 0}
foreach net_name {VDD VSS} shift [list [expr {-$half / 2}] [expr {$half / 2}]] {
  set first_x [expr {$centre_x + $shift - $bump_pitch * floor(($centre_x - $core_llx) / $bump_pitch)}]
  set first_y [expr {$centre_y + $shift - $bump_pitch * floor(($centre_y - $core_lly) / $bump_pitch)}]
  for {set y $first_y} {$y <= $core_ury - $bump_pad / 2} {set y [expr {$y + $bump_pitch}]} {
    if {$y < $core_lly + $bump_pad / 2} {
      continue
    }
    for {set x $first_x} {$x <= $core_urx - $bump_pad / 2} {set x [expr {$x + $bump_pitch}]} {
      if {$x < $core_llx + $bump_pad / 2} {
        continue
      }
      dict incr bump_count $net_name
      dict for {centre strap_net} $strap_centres(M7) {
        if {$strap_net eq $net_name && abs([um $centre] - $x) <= $bump_pad / 2} {
          puts $bumps [format "%s M7 %.3f %.3f" $net_name [um $centre] $y]
          dict lappend points $net_name [format {["M7", %.3f, %.3f]} [um $centre] $y]
        }
      }
    }
  }
}
close $bumps

# The same points as sign-off's power sources
set sources [open [file join [file dirname $pdn_db] power_sources.toml] w]
puts $sources "# [string repeat - 78]"
puts $sources "# power_sources.toml    Bump feed points, written by flow/pdn.tcl"
puts $sources "# [string repeat - 78]"
puts $sources ""
puts $sources "\[power\]"
foreach net_name {VDD VSS} {
  puts $sources "sources.$net_name = \[[join [dict get $points $net_name] {, }]\]"
}
close $sources

foreach net_name {VDD VSS} {
  puts [format "bumps %s: %3d, feed points %4d" $net_name [dict get $bump_count $net_name] \
          [llength [dict get $points $net_name]]]
}

write_stage $pdn_db
