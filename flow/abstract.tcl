# ==============================================================================
# abstract.tcl    LEF abstract with the supplies on the top straps
# ==============================================================================

# Sourced by views.tcl, which sets the inputs and views_dir. The database is
# only read here and never written back.

# The abstract is written here from the database, because the tool's
# abstract writer blocks each layer over the whole block without cutting the
# pins out.

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $final_db

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "die of $design starts at [$die xMin] [$die yMin], not at the origin"
}

set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set strap_layer [lindex $routing_layers end]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

set um_digits [string length [expr {$dbu - 1}]]

proc um {value} {
  set text [format %.*f $::um_digits [expr {double($value) / $::dbu}]]
  return [regsub {\.$} [regsub {(\.\d*?)0+$} $text {\1}] ""]
}

proc rect_line {indent rect} {
  lassign $rect x1 y1 x2 y2
  return "$indent  RECT [um $x1] [um $y1] [um $x2] [um $y2] ;"
}

# Splits the area less the cuts into disjoint rectangles: slabs between the
# cut edges along x, with equal free spans of neighbouring slabs joined
proc cut_out {area cuts} {
  lassign $area x1 y1 x2 y2
  set edges [list $x1 $x2]
  set clipped {}
  foreach cut $cuts {
    lassign $cut cx1 cy1 cx2 cy2
    set cx1 [expr {max($cx1, $x1)}]
    set cy1 [expr {max($cy1, $y1)}]
    set cx2 [expr {min($cx2, $x2)}]
    set cy2 [expr {min($cy2, $y2)}]
    if {$cx1 < $cx2 && $cy1 < $cy2} {
      lappend clipped [list $cx1 $cy1 $cx2 $cy2]
      lappend edges $cx1 $cx2
    }
  }
  set edges   [lsort -integer -unique $edges]
  set clipped [lsort -integer -index 0 $clipped]

  set rects  {}
  set active {}
  set next   0
  set open   [dict create]
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set xa [lindex $edges $i]
    set kept {}
    foreach cut $active {
      if {[lindex $cut 2] > $xa} {
        lappend kept $cut
      }
    }
    set active $kept
    while {$next < [llength $clipped] && [lindex $clipped $next 0] <= $xa} {
      lappend active [lindex $clipped $next]
      incr next
    }

    set spans {}
    set y $y1
    foreach cut [lsort -integer -index 1 $active] {
      lassign $cut - cy1 - cy2
      if {$cy1 > $y} {
        lappend spans [list $y $cy1]
      }
      set y [expr {max($y, $cy2)}]
    }
    if {$y < $y2} {
      lappend spans [list $y $y2]
    }

    set still_open [dict create]
    foreach span $spans {
      if {[dict exists $open $span]} {
        dict set still_open $span [dict get $open $span]
      } else {
        dict set still_open $span $xa
      }
    }
    dict for {span start} $open {
      if {![dict exists $still_open $span]} {
        lappend rects [list $start [lindex $span 0] $xa [lindex $span 1]]
      }
    }
    set open $still_open
  }
  dict for {span start} $open {
    lappend rects [list $start [lindex $span 0] $x2 [lindex $span 1]]
  }
  return $rects
}

proc transpose {rects} {
  set swapped {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    lappend swapped [list $y1 $x1 $y2 $x2]
  }
  return $swapped
}

# Slabs along x or along y, whichever gives fewer rectangles
proc obstruction {area cuts} {
  set along_x [cut_out $area $cuts]
  set along_y [transpose [cut_out [lindex [transpose [list $area]] 0] [transpose $cuts]]]
  if {[llength $along_y] < [llength $along_x]} {
    return $along_y
  }
  return $along_x
}

# ------------------------------------------------------------------------------
# Supply straps
# ------------------------------------------------------------------------------

# Only the straps of the top layer are kept in the supply pins, because the
# chip connects to the block there and nowhere else
set supply_nets {}
set pin_shapes  [dict create]
foreach net [$block getNets] {
  set use [$net getSigType]
  if {$use ni {POWER GROUND}} {
    continue
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $strap_layer} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {$straps eq {}} {
    error "supply net [$net getName] has no $strap_layer straps"
  }
  lappend supply_nets [list [$net getName] $use $straps]
  dict lappend pin_shapes $strap_layer {*}$straps
  puts "[$net getName]: [llength $straps] $strap_layer straps"
}

# ------------------------------------------------------------------------------
# Signal pins
# ------------------------------------------------------------------------------

set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set ports {}
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set rect  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend boxes [list $layer $rect]
      dict lappend pin_shapes $layer $rect
    }
    lappend ports $boxes
  }
  lappend signal_pins [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $ports]
}
puts "signal pins: [llength $signal_pins]"

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

set lef_file $views_dir/$design.lef
set out [open $lef_file w]
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out "UNITS"
puts $out "  DATABASE MICRONS $dbu ;"
puts $out "END UNITS"
puts $out ""
puts $out "MACRO $design"
puts $out "  FOREIGN $design 0 0 ;"
puts $out "  CLASS BLOCK ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  SIZE [um [$die dx]] BY [um [$die dy]] ;"

foreach supply $supply_nets {
  lassign $supply name use straps
  puts $out "  PIN $name"
  puts $out "    DIRECTION INOUT ;"
  puts $out "    USE $use ;"
  puts $out "    PORT"
  puts $out "      LAYER $strap_layer ;"
  foreach rect $straps {
    puts $out [rect_line "      " $rect]
  }
  puts $out "    END"
  puts $out "  END $name"
}

foreach pin $signal_pins {
  lassign $pin name direction use ports
  puts $out "  PIN $name"
  puts $out "    DIRECTION $direction ;"
  puts $out "    USE $use ;"
  foreach boxes $ports {
    puts $out "    PORT"
    foreach box $boxes {
      lassign $box layer rect
      puts $out "      LAYER $layer ;"
      puts $out [rect_line "      " $rect]
    }
    puts $out "    END"
  }
  puts $out "  END $name"
}

# The block is routed on every layer over its whole area, so each routing
# layer is blocked whole but for the pins
puts $out "  OBS"
foreach layer $routing_layers {
  set cuts {}
  if {[dict exists $pin_shapes $layer]} {
    set cuts [dict get $pin_shapes $layer]
  }
  set rects [obstruction $area $cuts]
  puts "OBS $layer: [llength $cuts] pin shapes cut out, [llength $rects] rectangles"
  puts $out "    LAYER $layer ;"
  foreach rect $rects {
    puts $out [rect_line "    " $rect]
  }
}
puts $out "  END"
puts $out "END $design"
puts $out ""
puts $out "END LIBRARY"
close $out
puts "wrote $lef_file: [file size $lef_file] bytes"
