# ==============================================================================
# cts.tcl    Clock trees, then setup and hold repair
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]
source_hooks

read_corner_libraries
read_db  $place_db
read_sdc $sdc_file
source   $rc_script

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Clock wires run on M5 and above, far below the platform's estimate
set_wire_rc -clock -layer $clock_wire_layer

# ------------------------------------------------------------------------------
# Memory clock pins
# ------------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocked the
# memories 110 to 170 ps ahead of the registers. Their clock pins are
# therefore taken off the clock before the tree is built. Afterwards each
# gets a buffer of its own beside the pin, fed from the input net of the
# nearest leaf buffer on an ungated branch, so that it sits on the register
# tree at the registers' latency.

proc memory_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A buffer is ungated when only buffers lie between it and the clock port
proc ungated {buffer} {
  set inst $buffer
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set inst [$driver getInst]
  }
}

proc ungated_leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set drives_registers 0
    foreach iterm [[$output getNet] getITerms] {
      set sink [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "CLK" &&
          ([string match {*DFF*} $sink] || [string match {SDF*} $sink])} {
        set drives_registers 1
        break
      }
    }
    if {$drives_registers && [ungated $inst]} {
      lappend leaves $inst
    }
  }
  return $leaves
}

proc nearest {insts x y} {
  set best ""
  set best_distance 1e18
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  return $best
}

proc hang_memory_clocks {pins buffer_master} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set leaves [ungated_leaf_buffers]
  if {![llength $leaves]} {
    error "cts: no ungated leaf buffer of the register tree"
  }
  set index 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set leaf   [nearest $leaves $x $y]
    set source [[$leaf findITerm A] getNet]
    set buffer [odb::dbInst_create $block $master memory_clock_buffer_$index]
    set net    [odb::dbNet_create $block memory_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set gap [$block getDbUnitsPerMicron]
    $buffer setLocation [expr {$x - [$master getWidth] - $gap}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] beside [$leaf getName]"
    incr index
  }
}

set memory_pins [memory_clock_pins]
foreach iterm $memory_pins {
  $iterm disconnect
}
puts "cts: [llength $memory_pins] memory clock pins taken off the clock"

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

hook_clock_trees $clock_max_skew $clock_buffers $clock_root_buffer

hang_memory_clocks $memory_pins $memory_clock_buffer
detailed_placement

# Chains follow the leaves of the tree
scan_reorder [file rootname $place_db].scan [file rootname $cts_db].scan

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew
report_clock_latency
write_db $tree_db

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin 0
# Delay cells serve hold repair only
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

global_connect

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
write_stage $cts_db
