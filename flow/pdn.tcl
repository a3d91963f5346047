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

# M6 and M7 carry the bump current across the block. Their straps started at
# 20% of the tracks (0.544 um a net every 5.44 um); at that share the static
# drop at SS was 6.9% on VDD and 7.7% on VSS (run 7), most of it in spreading
# along the top straps from each bump. Twice as many straps give 40% of the
# tracks. The deck allows M6 and M7 at most 0.64 um wide (M6.W.2, M7.W.2),
# so the straps keep their width and halve their pitch.
set rail_width       0.018
set m5_width         0.12
set m5_spacing       0.072
set m5_pitch         5.4
set m5_offset        0.3
set top_width        0.544
set top_pitch        2.72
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

# Macro supply pins are M4 stripes across the whole macro. A register file
# draws up to 8.7 mW at SS on an 8.36 um width, which the 5.4 um core straps
# cross only once or twice a net: the macro grid has its own M5 straps at a
# fifth of that pitch, joined to the M4 pins below and the M6 straps above.
set macro_m5_pitch   1.08
define_pdn_grid -name macros -macro -cells $macro_cells -halo $macro_halo -voltage_domains CORE
add_pdn_stripe  -grid macros -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_m5_pitch -offset $m5_offset -snap_to_grid
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# Track share of the top straps
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set m7_straps {}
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
          if {$layer_name eq "M7"} {
            lappend m7_straps [list $net_name [um $centre] [um [$sbox yMin]] [um [$sbox yMax]]]
          }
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

# VDD and VSS bumps on a staggered 40 um array, VSS offset by half a pitch in
# x and y. The 20 um lattice that both nets share is centred on the core, so
# that opposite edges lie equally far from the outer bumps. A bump feeds each
# M7 strap of its net that lies wholly under its 16 um pad, over the strap's
# length under the pad: the sources are points spread evenly along it.
set bump_pitch 40.0
set bump_pad   16.0
set feed_step  2.0
set core_llx   [um [$core xMin]]
set core_lly   [um [$core yMin]]
set core_urx   [um [$core xMax]]
set core_ury   [um [$core yMax]]
set half       [expr {$bump_pitch / 2}]
set columns    [expr {int(floor(($core_urx - $core_llx - $bump_pad) / $half)) + 1}]
set rows       [expr {int(floor(($core_ury - $core_lly - $bump_pad) / $half)) + 1}]
set first_x    [expr {($core_llx + $core_urx - ($columns - 1) * $half) / 2}]
set first_y    [expr {($core_lly + $core_ury - ($rows - 1) * $half) / 2}]
set reach      [expr {($bump_pad - $top_width) / 2}]

file mkdir [file dirname $pdn_db]
set bumps [open [file join [file dirname $pdn_db] bumps.txt] w]
puts $bumps "# net x_um y_um: bump centres; each feeds the M7 straps of its net under its pad"
set points {VDD {} VSS {}}
set bump_count {VDD 0 VSS 0}
foreach net_name {VDD VSS} parity {0 1} {
  for {set row $parity} {$row < $rows} {incr row 2} {
    set y [expr {$first_y + $row * $half}]
    for {set column $parity} {$column < $columns} {incr column 2} {
      set x [expr {$first_x + $column * $half}]
      dict incr bump_count $net_name
      puts $bumps [format "%s %.3f %.3f" $net_name $x $y]
      foreach strap $m7_straps {
        lassign $strap strap_net centre low high
        if {$strap_net ne $net_name || abs($centre - $x) > $reach} {
          continue
        }
        # Points under the pad, each a strap width clear of the strap's ends
        set low  [expr {max($y - $reach, $low + $top_width / 2)}]
        set high [expr {min($y + $reach, $high - $top_width / 2)}]
        if {$high <= $low} {
          continue
        }
        set feeds [expr {int(ceil(($high - $low) / $feed_step)) + 1}]
        for {set feed 0} {$feed < $feeds} {incr feed} {
          set feed_y [expr {$low + $feed * ($high - $low) / ($feeds - 1)}]
          dict lappend points $net_name [format {["M7", %.3f, %.3f]} $centre $feed_y]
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
  puts $sources "sources.$net_name = \["
  foreach point [dict get $points $net_name] {
    puts $sources "  $point,"
  }
  puts $sources "\]"
}
close $sources

foreach net_name {VDD VSS} {
  puts [format "bumps %s: %3d, feed points %5d" $net_name [dict get $bump_count $net_name] \
          [llength [dict get $points $net_name]]]
}

write_stage $pdn_db
