# ==============================================================================
# scan.tcl    Scan flop swap and chain stitching by location
# ==============================================================================

# The kit's rising-edge scan flop (SDFH) has only an inverting output, QN, and
# no asynchronous reset. Every flop of a chain therefore inverts the shifted
# data: the bit that reaches scan_out has been complemented once per flop of
# its chain, so patterns and the shift simulation must count each chain's
# length. In capture, QN serves the functional logic as before the swap.

proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavour]} {
    return SDFHx${drive}_$flavour
  }
  return ""
}

# Threshold flavour of the most common flop, for the cells that the flow adds
proc flop_flavour {} {
  set flavours {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(DFF|SDF).*_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> kind flavour]} {
      dict incr flavours $flavour
    }
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $flavours] 0]
}

# ------------------------------------------------------------------------------
# Flop swap, after the floorplan
# ------------------------------------------------------------------------------

proc scan_swap {} {
  set block       [ord::get_db_block]
  set db          [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped     0
  array set left_plain {}

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin        [scan_twin $master_name]
    if {$twin eq ""} {
      if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        incr left_plain($master_name)
      }
      continue
    }

    # odb swaps masters only between equal pin lists, so the flop is rebuilt
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }

  puts [format "scan swap: %6d flops now scan flops" $swapped]

  # Clock gates that synthesis inferred have their test enable tied low; in
  # shift mode they must pass the clock, so every gate's SE goes to scan_en
  set gates_joined 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_pin [$inst findITerm SE]
    if {[$test_pin getNet] eq $scan_enable} {
      continue
    }
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr gates_joined
  }
  puts [format "scan swap: %6d clock gates joined to scan_en" $gates_joined]

  # Tie cells left without a load
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
        set loaded 1
      }
      if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getBTerms]] > 0} {
        set loaded 1
      }
    }
    if {!$loaded} {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
  foreach master [lsort [array names left_plain]] {
    puts [format "scan swap: %6d %s without a scan twin" $left_plain($master) $master]
  }
}

# ------------------------------------------------------------------------------
# Net tracing
# ------------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Port that a net comes from, through buffers, inverters and clock gates
proc source_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
      set net [$clock_pin getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc clock_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {![info exists ::scan_clock_cache($net)]} {
    set ::scan_clock_cache($net) [source_port $net]
  }
  return $::scan_clock_cache($net)
}

# First stage of a synchronizer: data from an asynchronous reset pin, or from a
# flop on another clock, possibly through buffers
proc first_stage {flop clock} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [string match *_rst_n [$bterm getName]]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return [expr {[clock_of $inst] ne $clock}]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Removes a chain of buffers and tie cells left without loads
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    if {![$driver isOutputSignal]} {
      return
    }
    set inst   [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] > 1} {
      return
    }
    set next "NULL"
    if {[llength $inputs] == 1} {
      set next [[lindex $inputs 0] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc scan_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# ------------------------------------------------------------------------------
# Chain stitching, after a first global placement
# ------------------------------------------------------------------------------

proc scan_stitch {report_file} {
  global scan_chain_limit scan_chain_fill
  set block [ord::get_db_block]
  array unset ::scan_clock_cache

  # Scan flops by clock
  array set flops {}
  set unclocked 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
      continue
    }
    set clock [clock_of $inst]
    if {$clock eq ""} {
      incr unclocked
      set clock unknown
    }
    lappend flops($clock) $inst
  }
  if {$unclocked > 0} {
    error "scan stitch: $unclocked scan flops have no clock port"
  }

  # Scan ports, south to north
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
      set box [$bterm getBBox]
      lappend ports [list $index [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set ports [lsort -integer -index 1 $ports]
  set chain_count [llength $ports]

  # Chains per clock: each smaller clock gets what it needs, the largest the rest
  set planned [expr {int($scan_chain_limit * $scan_chain_fill)}]
  set clocks  {}
  foreach clock [array names flops] {
    lappend clocks [list $clock [llength $flops($clock)]]
  }
  set clocks [lmap entry [lsort -integer -index 1 $clocks] {lindex $entry 0}]
  set needed 0
  set given  0
  foreach clock $clocks {
    set count [llength $flops($clock)]
    set share [expr {($count + $planned - 1) / $planned}]
    incr needed $share
    if {$clock eq [lindex $clocks end]} {
      set share [expr {$chain_count - $given}]
    }
    if {$share < 1 || ($count + $share - 1) / $share > $scan_chain_limit} {
      error "scan stitch: $count flops on $clock do not fit in $share chains of $scan_chain_limit"
    }
    set chains_of($clock) $share
    incr given $share
  }
  puts [format "scan stitch: %d chains, %d needed at %d flops a chain" $chain_count $needed $planned]

  # Horizontal bands of equal count, each stitched from west to east
  set chains {}
  foreach clock $clocks {
    set placed {}
    foreach flop $flops($clock) {
      lassign [centre_of $flop] x y
      lappend placed [list $flop $x $y]
    }
    set placed [lsort -integer -index 2 $placed]
    set count  [llength $placed]
    set share  $chains_of($clock)
    for {set band 0} {$band < $share} {incr band} {
      set first [expr {$band * $count / $share}]
      set last  [expr {($band + 1) * $count / $share - 1}]
      set members [lsort -integer -index 1 [lrange $placed $first $last]]
      set order {}
      set y_sum 0
      foreach member $members {
        lappend order [lindex $member 0]
        incr y_sum [lindex $member 2]
      }

      # No chain may end on a synchronizer's first stage
      set end [expr {[llength $order] - 1}]
      set i $end
      while {$i > 0 && [first_stage [lindex $order $i] $clock]} {
        incr i -1
      }
      if {$i != $end} {
        set tail  [lindex $order $i]
        set order [lreplace $order $i $i]
        lappend order $tail
      }
      lappend chains [list [expr {$y_sum / [llength $order]}] $clock $order]
    }
  }

  # Chains of the largest clock take the scan ports in the same south-to-north
  # order. Chains of the other clocks take the highest port indexes, so that
  # the constraints can name their ports: scan_in and scan_out of the last
  # index belong to ref_clk.
  set chains [lsort -integer -index 0 $chains]
  set main_clock [lindex $clocks end]
  set main_ports [lsort -integer -index 1 [lrange [lsort -integer -index 0 $ports] 0 [expr {$chains_of($main_clock) - 1}]]]
  set other_ports [lsort -integer -decreasing -index 0 [lrange [lsort -integer -index 0 $ports] $chains_of($main_clock) end]]
  set assigned {}
  foreach chain $chains {
    if {[lindex $chain 1] eq $main_clock} {
      set main_ports [lassign $main_ports port]
    } else {
      set other_ports [lassign $other_ports port]
    }
    lappend assigned [list $chain $port]
  }
  set report [open $report_file w]
  foreach pair $assigned {
    lassign $pair chain port
    lassign $chain y clock order
    set index [lindex $port 0]
    set net [scan_port "scan_in\[$index\]"]
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [output_net $flop]
    }
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set old_net  [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      remove_dead_driver $old_net
    }
    $out_port connect $net

    puts $report "chain $index $clock [llength $order]"
    foreach flop $order {
      puts $report "  [$flop getName]"
    }
    puts [format "scan stitch: chain %2d  %-10s %4d flops" $index $clock [llength $order]]
  }
  close $report
}

# ------------------------------------------------------------------------------
# Scan enable buffer tree
# ------------------------------------------------------------------------------

# Splits pins at the median of the longer side until each group fits a buffer
proc split_by_location {pins fanout} {
  if {[llength $pins] <= $fanout} {
    return [list $pins]
  }
  set xs [lsort -integer [lmap pin $pins {lindex $pin 1}]]
  set ys [lsort -integer [lmap pin $pins {lindex $pin 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $pins]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                 [split_by_location [lrange $sorted $half end] $fanout]]
}

# Loads of a net behind any buffers and inverters, which are removed; every
# load must see the net's own polarity
proc unbuffered_loads {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set output [[output_of $inst] getNet]
      lappend loads {*}[unbuffered_loads $output [expr {$inverted ^ [regexp {INV} $master]}]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } elseif {$inverted} {
      error "scan enable reaches [$inst getName] inverted"
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# Repairs may have buffered scan_en for fanout alone; the tree is rebuilt by
# location
proc scan_enable_tree {buffer_master leaf_fanout fanout} {
  set block [ord::get_db_block]
  set root  [[$block findBTerm scan_en] getNet]
  set pins  {}
  foreach iterm [unbuffered_loads $root] {
    $iterm disconnect
    $iterm connect $root
    lappend pins [concat $iterm [centre_of [$iterm getInst]]]
  }

  set level 0
  set limit $leaf_fanout
  while {[llength $pins] > $fanout} {
    set next {}
    set index 0
    foreach group [split_by_location $pins $limit] {
      set x 0
      set y 0
      foreach pin $group {
        incr x [lindex $pin 1]
        incr y [lindex $pin 2]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_${level}_$index]
      set net    [odb::dbNet_create $block scan_en_${level}_$index]
      $buffer setSourceType TEST
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach pin $group {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    puts [format "scan enable: level %d, %5d buffers" $level $index]
    set pins $next
    set limit $fanout
    incr level
  }
}

# ------------------------------------------------------------------------------
# Chain order by clock leaf, after the clock tree
# ------------------------------------------------------------------------------

# Flops of one chain that share a leaf clock net are kept next to each other,
# so that most shift paths see no skew and need no hold buffer. Each chain
# keeps its flops and ports; its leaf groups follow their mean position in
# the placed order, which runs from west to east.
proc scan_reorder {chain_file report_file} {
  set block [ord::get_db_block]
  array unset ::scan_clock_cache
  set channel [open $chain_file r]
  set chains {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain ([0-9]+) (\S+) ([0-9]+)$} $line -> index clock count]} {
      lappend chains [list $index $clock $count]
      set members($index) {}
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "scan reorder: no flop $name"
      }
      lappend members($index) $inst
    }
  }
  close $channel
  if {![llength $chains]} {
    error "scan reorder: no chain in $chain_file"
  }

  file mkdir [file dirname $report_file]
  set report [open $report_file w]
  set links_before 0
  set links_after  0
  foreach chain $chains {
    lassign $chain index clock count
    set order $members($index)
    if {[llength $order] != $count} {
      error "scan reorder: chain $index lists [llength $order] flops, not $count"
    }

    # Leaf groups in the order of their mean position
    array unset group
    array unset position
    set leaves {}
    set previous ""
    foreach flop $order rank [lsearch -all $order *] {
      set leaf [[$flop findITerm CLK] getNet]
      if {$previous ne "" && $leaf ne $previous} {
        incr links_before
      }
      set previous $leaf
      if {![info exists group($leaf)]} {
        lappend leaves $leaf
        set position($leaf) 0
      }
      lappend group($leaf) $flop
      incr position($leaf) $rank
    }
    set ranked [lmap leaf $leaves {list $leaf [expr {double($position($leaf)) / [llength $group($leaf)]}]}]
    set order {}
    foreach entry [lsort -real -index 1 $ranked] {
      lappend order {*}$group([lindex $entry 0])
    }
    incr links_after [expr {[llength $leaves] - 1}]

    # No chain may end on a synchronizer's first stage
    set end [expr {[llength $order] - 1}]
    set i $end
    while {$i > 0 && [first_stage [lindex $order $i] $clock]} {
      incr i -1
    }
    if {$i != $end} {
      set tail  [lindex $order $i]
      set order [lreplace $order $i $i]
      lappend order $tail
    }

    # Stitch again, straight from each output to the next scan input. The
    # chain starts on the net that fed its old first flop and ends on the
    # input of the scan_out port's buffer, so the port buffers stay.
    set net [[[lindex $members($index) 0] findITerm SI] getNet]
    if {$net eq "NULL"} {
      set net [scan_port "scan_in\[$index\]"]
    }
    foreach flop $order {
      set si [$flop findITerm SI]
      set old_net [$si getNet]
      $si disconnect
      if {$old_net ne "NULL" && $old_net ne $net} {
        remove_dead_driver $old_net
      }
      $si connect $net
      set net [output_net $flop]
    }
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set port_net [$out_port getNet]
    set driver   [expr {$port_net eq "NULL" ? "" : [net_driver $port_net]}]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer_input [[$driver getInst] findITerm A]
      if {[$buffer_input getNet] ne $net} {
        $buffer_input disconnect
        $buffer_input connect $net
      }
    } elseif {$port_net ne $net} {
      $out_port disconnect
      if {$port_net ne "NULL"} {
        remove_dead_driver $port_net
      }
      $out_port connect $net
    }

    puts $report "chain $index $clock [llength $order]"
    foreach flop $order {
      puts $report "  [$flop getName]"
    }
  }
  close $report
  puts "scan reorder: [llength $chains] chains, leaf changes along the chains $links_before before, $links_after after"
}
