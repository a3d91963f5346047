# ==============================================================================
# hold_cells.tcl    Hold buffers of the final layout by endpoint class
# ==============================================================================

# Hold buffers are the cells that hold repair placed (named hold*, whatever
# cell they were later sized to) and every other instance of a delay cell
# (HB*), which hold repair sized from a port or repair buffer. Each is traced
# forward to the endpoints it delays; one that reaches endpoints of more than
# one class counts once, as shared.

source [file join [file dirname [info script]] settings.tcl]

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

set corner        [setting HOLD_CELLS_CORNER TT]
set hold_db       [setting HOLD_CELLS_DB     $final_db]
set spef_file     [setting HOLD_CELLS_SPEF   [file rootname $hold_db].spef]
set activity_file [setting ACTIVITY_FILE     $build_dir/signoff/full/activity/activity.tcl]
set report_dir    [setting HOLD_CELLS_DIR    $build_dir/hold_cells]

# ------------------------------------------------------------------------------
# Design at the typical corner
# ------------------------------------------------------------------------------

set inputs [list $hold_db $spef_file $sdc_file $tech_lef {*}$cell_lefs]
if {$activity_file ne "default"} {
  lappend inputs $activity_file
}
foreach lib $liberty_files {
  if {[string match *fake* [file tail $lib]]} {
    lappend inputs $lib
  } else {
    lappend inputs [string map [list _SS_ _${corner}_] $lib]
  }
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
file mkdir $report_dir

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $liberty_files {
  if {[string match *fake* [file tail $lib]]} {
    read_liberty $lib
  } else {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
  }
}
read_db $hold_db

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

# ------------------------------------------------------------------------------
# Switching activity
# ------------------------------------------------------------------------------

# The sign-off activity holds transitions per second and the duty of each pin
# and port, named with dots for slashes and without escapes. set_power_activity
# counts per ps, the time unit of the libraries.
if {$activity_file eq "default"} {
  set activity_source "default: 0.1 transitions a core_clk period, duty 0.5"
  set_power_activity -global -activity 0.1 -duty 0.5
} else {
  set activity_stream [open $activity_file r]
  set entries 0
  while {[gets $activity_stream line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
      set activity([string map {\\ {}} $name]) [list [expr {$density * 1e-12}] $duty]
      incr entries
    }
  }
  close $activity_stream
  if {$entries == 0} {
    fail "no pin activity in $activity_file"
  }

  set annotated 0
  set missing   0
  foreach pin [get_pins -hierarchical *] {
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists activity($key)]} {
      lassign $activity($key) density duty
      set_power_activity -pins $pin -density $density -duty $duty
      incr annotated
    } elseif {[get_property $pin direction] ne "internal"} {
      incr missing
    }
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [get_ports *] {
    set key [get_full_name $port]
    if {[info exists activity($key)] && [get_property $port direction] eq "input" && $key ni $clock_ports} {
      lassign $activity($key) density duty
      set_power_activity -input_ports $port -density $density -duty $duty
    }
  }
  # A pin without an entry means the activity was taken on another netlist
  if {$annotated == 0 || $missing > 0} {
    fail "$missing of [expr {$annotated + $missing}] pins have no entry in $activity_file"
  }
  set activity_source "$activity_file, $annotated pins"
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc cell_kind {master} {
  switch -glob -- $master {
    HB*   - BUF*  - INV*                 { return buffer }
    SDF*  - DFF*  - DHL* - DLL* - ICG*   { return register }
    FILLER* - DECAP* - TAPCELL*          { return filler }
    fake*                                { return macro }
    default                              { return gate }
  }
}

set hold_cells_found {}
set logic_area  0.0
set logic_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind   [cell_kind [$master getName]]
  if {$kind in {filler macro}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set logic_area [expr {$logic_area + $area}]
  incr logic_count
  set name [$inst getName]
  set is_delay [string match HB* [$master getName]]
  set is_hold  [string match hold* $name]
  if {$is_delay || $is_hold} {
    if {$is_delay && $is_hold} {
      set origin "hold repair, delay cell"
    } elseif {$is_hold} {
      set origin "hold repair, sized to a buffer"
    } else {
      set origin "other buffer, sized to a delay cell"
    }
    lappend hold_cells_found [list $inst $name [$master getName] $area $origin]
  }
}
if {[llength $hold_cells_found] == 0} {
  fail "no hold buffer in $hold_db"
}

# ------------------------------------------------------------------------------
# Endpoint classes
# ------------------------------------------------------------------------------

# Clock leaf of a register: the clock buffer or gate that drives its clock pin
proc clock_leaf {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set driver [net_driver [$iterm getNet]]
      if {$driver eq ""} {
        return ""
      }
      return [[$driver getInst] getName]
    }
  }
  return ""
}

proc net_driver {net} {
  if {$net eq "NULL" || $net eq ""} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A scan step changes leaf when the flop that launches into SI, found back
# through buffers, hangs on another clock leaf than the flop that captures
proc scan_step {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return scan_from_port
    }
    set source [$driver getInst]
    set kind   [cell_kind [[$source getMaster] getName]]
    if {$kind eq "register"} {
      break
    }
    if {$kind ne "buffer"} {
      return scan_from_logic
    }
    foreach input [$source getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  set capture_leaf [clock_leaf [$iterm getInst]]
  set launch_leaf  [clock_leaf $source]
  if {$capture_leaf eq "" || $launch_leaf eq ""} {
    fail "scan step into [[$iterm getInst] getName] has a flop without a clock leaf"
  }
  if {$capture_leaf eq $launch_leaf} {
    return scan_same_leaf
  }
  return scan_leaf_change
}

proc endpoint_key {iterm} {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin    [[$iterm getMTerm] getName]
  switch -- [cell_kind $master] {
    register {
      switch -glob -- $master/$pin {
        SDF*/SI  { return [scan_step $iterm] }
        SDF*/D   -
        DFF*/D   { return data_D }
        ICG*/ENA { return data_ENA }
        */SE     { return scan_enable }
      }
    }
    macro {
      return macro_[regsub {\[\d+\]$} $pin {}]
    }
  }
  fail "endpoint $master pin $pin of [$inst getName] has no class"
}

# Endpoints behind a net, through buffers, inverters and, where a hold buffer
# feeds logic, through the logic cone. Results are kept per net, so that a
# large cone behind an input buffer is walked once.
proc net_endpoints {net} {
  set id [$net getId]
  if {[info exists ::net_keys($id)]} {
    return $::net_keys($id)
  }
  set ::net_keys($id) {}
  set keys {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend keys port_output
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [cell_kind [[$inst getMaster] getName]]
    if {$kind in {register macro}} {
      lappend keys [endpoint_key $iterm]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend keys {*}[net_endpoints [$output getNet]]
        if {$kind eq "gate"} {
          lappend keys through_logic
        }
      }
    }
  }
  set ::net_keys($id) [lsort -unique $keys]
  return $::net_keys($id)
}

proc class_of {keys} {
  set groups {}
  foreach key $keys {
    switch -- $key {
      scan_leaf_change -
      scan_same_leaf   -
      scan_from_port   { lappend groups scan }
      scan_enable      { lappend groups scan_enable }
      data_D           -
      data_ENA         { lappend groups functional }
      port_output      { lappend groups port }
      through_logic    {}
      default {
        if {[string match macro_* $key]} {
          lappend groups macro
        } else {
          fail "endpoint kind $key has no class"
        }
      }
    }
  }
  set groups [lsort -unique $groups]
  if {[llength $groups] == 0} {
    return ""
  }
  if {[llength $groups] > 1} {
    return "shared"
  }
  switch -- $groups {
    scan {
      if {"scan_leaf_change" in $keys} {
        return "scan SI, after a leaf change"
      }
      if {"scan_same_leaf" in $keys} {
        return "scan SI, within one leaf"
      }
      return "scan SI, from a scan-in port"
    }
    scan_enable { return "scan enable" }
    macro       { return "macro inputs" }
    functional  { return "functional D and enables" }
    port        { return "output ports" }
  }
}

set hold_cells {}
foreach cell $hold_cells_found {
  lassign $cell inst name master area origin
  set keys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend keys {*}[net_endpoints [$iterm getNet]]
    }
  }
  set keys  [lsort -unique $keys]
  set class [class_of $keys]
  if {$class eq ""} {
    fail "hold buffer $name drives no endpoint"
  }
  lappend hold_cells [list $inst $name $master $area $origin $class $keys]
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

proc read_text {file} {
  set stream [open $file r]
  set text [read $stream]
  close $stream
  return $text
}

set number {([-+0-9.eE]+)}
set total_pattern "\"Total\": \\{\\s*\"internal\": $number,\\s*\"switching\": $number,\\s*\"leakage\": $number,\\s*\"total\": $number"
report_power -format json -digits 6 > $report_dir/power_total.json
if {![regexp $total_pattern [read_text $report_dir/power_total.json] -> - - - total_watts]} {
  fail "no total in $report_dir/power_total.json"
}

set hold_names {}
foreach cell $hold_cells {
  lappend hold_names [lindex $cell 1]
}
report_power -instances [get_cells $hold_names] -format json -digits 6 > $report_dir/power_instances.json
set pattern "\"name\": \"(\[^\"\]+)\",\\s*\"internal\": $number,\\s*\"switching\": $number,\\s*\"leakage\": $number"
foreach {- name internal switching leakage} [regexp -all -inline $pattern [read_text $report_dir/power_instances.json]] {
  set power([string map {\\ {}} $name]) [list $internal $switching $leakage]
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set classes {
  "scan SI, after a leaf change"
  "scan SI, within one leaf"
  "scan SI, from a scan-in port"
  "macro inputs"
  "functional D and enables"
  "scan enable"
  "output ports"
  "shared"
}
foreach class [list {*}$classes total] {
  set sum($class) {0 0.0 0.0 0.0 0.0}
}
set detail [open $report_dir/hold_cells.tsv w]
puts $detail [join {instance cell origin class area_um2 internal_w switching_w leakage_w endpoints} \t]
foreach cell $hold_cells {
  lassign $cell inst name master area origin class keys
  set key [string map {\\ {}} $name]
  if {![info exists power($key)]} {
    fail "no power reported for $name"
  }
  lassign $power($key) internal switching leakage
  puts $detail [join [list $key $master $origin $class [format %.4f $area] $internal $switching $leakage [join $keys ,]] \t]
  foreach row [list $class total] {
    lassign $sum($row) count sum_area sum_internal sum_switching sum_leakage
    set sum($row) [list [incr count] [expr {$sum_area + $area}] [expr {$sum_internal + $internal}] \
                        [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}]]
  }
  dict incr origins $origin
  foreach key $keys {
    dict incr reach "$class: $key"
    if {[string match macro_* $key]} {
      dict lappend macro_pins $class [string range $key 6 end]
    }
    if {$key eq "through_logic"} {
      dict incr through_logic $class
    }
  }
}
close $detail

set table [open $report_dir/hold_cells.rpt w]
proc emit {stream line} {
  puts $line
  puts $stream $line
}
emit $table "Hold buffers of $hold_db at $corner"
emit $table "Activity: $activity_source"
emit $table [format "Logic cells %d, area %.1f um2; design power %.3f mW" $logic_count $logic_area [expr {$total_watts * 1e3}]]
emit $table ""
emit $table [format "%-30s %7s %10s %7s %10s %10s %10s %10s %7s" \
  class buffers "area um2" "area %" "int uW" "sw uW" "leak uW" "total uW" "power %"]
emit $table [string repeat - 111]
foreach row [list {*}$classes total] {
  if {$row eq "total"} {
    emit $table [string repeat - 111]
  }
  lassign $sum($row) count area internal switching leakage
  set watts [expr {$internal + $switching + $leakage}]
  emit $table [format "%-30s %7d %10.2f %6.2f%% %10.1f %10.1f %10.2f %10.1f %6.2f%%" \
    $row $count $area [expr {100 * $area / $logic_area}] \
    [expr {$internal * 1e6}] [expr {$switching * 1e6}] [expr {$leakage * 1e6}] \
    [expr {$watts * 1e6}] [expr {100 * $watts / $total_watts}]]
}
emit $table ""

emit $table "Origin of the buffers"
dict for {origin count} $origins {
  emit $table [format "  %-40s %7d" $origin $count]
}
emit $table "Buffers by the endpoint kinds they reach (a shared buffer under each)"
foreach entry [lsort [dict keys $reach]] {
  emit $table [format "  %-50s %7d" $entry [dict get $reach $entry]]
}
emit $table "Macro input pins served"
dict for {class pins} $macro_pins {
  set counted {}
  foreach pin [lsort -unique $pins] {
    lappend counted "$pin [llength [lsearch -all -exact $pins $pin]]"
  }
  emit $table [format "  %-30s %s" $class [join $counted ", "]]
}
emit $table "Buffers whose endpoints lie behind logic"
if {![info exists through_logic]} {
  set through_logic {}
}
foreach class $classes {
  if {[dict exists $through_logic $class]} {
    emit $table [format "  %-30s %7d" $class [dict get $through_logic $class]]
  }
}

# ------------------------------------------------------------------------------
# Cross-checks
# ------------------------------------------------------------------------------

set counted 0
foreach class $classes {
  incr counted [lindex $sum($class) 0]
}
set delay_cells 0
set resized     0
foreach cell $hold_cells {
  lassign $cell inst name master
  if {[string match HB* $master]} {
    incr delay_cells
  } elseif {[string match hold* $name]} {
    incr resized
  }
}
emit $table ""
emit $table [format "Classes add up to %d of %d buffers: %d delay cells and %d hold buffers sized to another cell" \
  $counted [llength $hold_cells] $delay_cells $resized]
close $table

if {$counted != [llength $hold_cells] || $counted != [lindex $sum(total) 0] || $counted != $delay_cells + $resized} {
  fail "class counts $counted do not add up to [llength $hold_cells] hold buffers"
}
if {[array size power] != [llength $hold_cells]} {
  fail "power of [array size power] instances reported for [llength $hold_cells] hold buffers"
}
puts "PASS  [llength $hold_cells] hold buffers classified"
