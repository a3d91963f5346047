# ==============================================================================
# derive_stack.tcl    Seven-metal ASAP7 platform derived from the kit
# ==============================================================================
#
# Usage: tclsh flow/stack/derive_stack.tcl KIT_PLATFORM_DIR OUT_DIR

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh derive_stack.tcl KIT_PLATFORM_DIR OUT_DIR"
  exit 2
}
lassign $argv kit out
set kit [file normalize $kit]
set out [file normalize $out]

# Layers of the cut
set top_layer   M7
set kept_metals {M1 M2 M3 M4 M5 M6 M7}
set kept_cuts   {V0 V1 V2 V3 V4 V5 V6}
set cut_layers  {V7 M8 V8 M9 V9 Pad}
set cut_metals  {M8 M9}
set cut_vias    {V7 V8 V9}
set gds_numbers {75 80 85 90 95}

set manifest {}

proc fail {message} {
  puts stderr "derive_stack: ERROR: $message"
  exit 1
}

proc note {file what} {
  lappend ::manifest [format "%-32s %s" $file $what]
}

proc read_text {path} {
  if {![file isfile $path]} {
    fail "the kit has no [file tail $path] (looked for $path)"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# A word of the cut layers outside comments, for the checks after each edit
proc cut_words {text {comment "#"}} {
  set found {}
  foreach line [split $text "\n"] {
    set code [lindex [split $line $comment] 0]
    foreach name $::cut_layers {
      if {[regexp "(^|\[^A-Za-z0-9_\])${name}(\$|\[^A-Za-z0-9_\])" $code]} {
        lappend found $name
      }
    }
  }
  return [lsort -unique $found]
}

# ------------------------------------------------------------------------------
# Platform copy
# ------------------------------------------------------------------------------

foreach name {lef/asap7_tech_1x_201209.lef setRC.tcl rcx_patterns.rules
              openRoad/make_tracks.tcl KLayout/asap7.lyt KLayout/asap7.lyp
              config.mk drc/asap7.lydrc} {
  if {![file exists [file join $kit $name]]} {
    fail "the kit has no $name (looked in $kit)"
  }
}

file delete -force $out
file mkdir $out

set written {
  lef/asap7_tech_1x_201209.lef
  setRC.tcl
  rcx_patterns.rules
  openRoad/make_tracks.tcl
  KLayout/asap7.lyt
  KLayout/asap7.lyp
}

# LibreLane's settings name M8 and M9 and serve no step of this flow.
set left_out {openlane}

proc link_tree {from to relative} {
  global written left_out
  file mkdir $to
  foreach path [lsort [glob -nocomplain -directory $from *]] {
    set name [file tail $path]
    set key [string trimleft "$relative/$name" /]
    if {$key in $left_out} {
      continue
    }
    set inside [lsearch -glob $written "$key/*"]
    if {[file isdirectory $path] && $inside >= 0} {
      link_tree $path [file join $to $name] $key
    } elseif {$key ni $written} {
      file link -symbolic [file join $to $name] $path
    }
  }
}

link_tree $kit $out ""
note openlane/ "left out: LibreLane settings, unused here, name M8 and M9"

# ------------------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------------------

set lef_name lef/asap7_tech_1x_201209.lef
set text [read_text [file join $kit $lef_name]]

set kept_lines {}
set found_layers {}
set removed {}
set block_kind ""
set block_lines {}
set block_uses {}

foreach line [split $text "\n"] {
  if {$block_kind eq ""} {
    if {[regexp {^\s*(LAYER|VIA|VIARULE)\s+(\S+)(\s+\S+)*\s*$} $line -> kind name] && ![string match *\;* $line]} {
      set block_kind $kind
      set block_name $name
      set block_lines [list $line]
      set block_uses {}
      if {$kind eq "LAYER"} {
        lappend found_layers $name
        lappend block_uses $name
      }
      continue
    }
    lappend kept_lines $line
    continue
  }

  lappend block_lines $line
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> used]} {
    lappend block_uses $used
  }
  if {[regexp "^\\s*END\\s+[string map {. \\.} $block_name]\\s*\$" $line]} {
    set cut {}
    foreach used $block_uses {
      if {$used in $cut_layers} {
        lappend cut $used
      }
    }
    if {[llength $cut]} {
      lappend removed "[string tolower $block_kind] $block_name"
    } else {
      lappend kept_lines {*}$block_lines
    }
    set block_kind ""
  }
}
if {$block_kind ne ""} {
  fail "$lef_name: $block_kind $block_name has no END"
}

foreach name [concat $kept_metals $kept_cuts $cut_layers] {
  if {$name ni $found_layers} {
    fail "$lef_name has no layer $name, so it is not the kit that this cut was written for"
  }
}

set derived [join $kept_lines "\n"]
if {[set left [cut_words $derived]] ne {}} {
  fail "$lef_name still names [join $left {, }] after the cut"
}

# The highest routing layer that is left must be the top of the stack.
set routing {}
foreach {-> name} [regexp -all -inline -line {^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING} $derived] {
  lappend routing $name
}
if {[lindex $routing end] ne $top_layer} {
  fail "$lef_name: the top routing layer after the cut is [lindex $routing end], not $top_layer"
}

write_text [file join $out $lef_name] $derived
note $lef_name "removed [join $removed {, }]"

# ------------------------------------------------------------------------------
# RC settings
# ------------------------------------------------------------------------------

set text [read_text [file join $kit setRC.tcl]]
set kept_lines {}
set removed {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)} $line -> kind name] && $name in $cut_layers} {
    lappend removed "$kind $name"
    continue
  }
  lappend kept_lines $line
}
foreach name {V7 V8} {
  if {"via $name" ni $removed} {
    fail "setRC.tcl has no set_layer_rc for $name, so it is not the kit that this cut was written for"
  }
}
if {![regexp -line "^\\s*set_layer_rc\\s+-layer\\s+$top_layer\\s" $text]} {
  fail "setRC.tcl has no set_layer_rc for $top_layer"
}
set derived [join $kept_lines "\n"]
if {[set left [cut_words $derived]] ne {}} {
  fail "setRC.tcl still names [join $left {, }] after the cut"
}
write_text [file join $out setRC.tcl] $derived
note setRC.tcl "removed set_layer_rc of [join $removed {, }]"

# ------------------------------------------------------------------------------
# Extraction rules
# ------------------------------------------------------------------------------

# The rules number the routing layers from M1 (1) to Pad (10). Tables of a
# layer above M7, or that couple to one, go. M7 then takes the form that the
# rules give their top layer: empty UNDER and DIAGUNDER tables and no
# OVERUNDER section.
set top_number [llength $kept_metals]
set text [read_text [file join $kit rcx_patterns.rules]]
if {![regexp -line {^LayerCount\s+(\d+)\s*$} $text -> layer_count]} {
  fail "rcx_patterns.rules has no LayerCount"
}
if {$layer_count != [expr {$top_number + [llength $cut_metals] + 1}]} {
  fail "rcx_patterns.rules counts $layer_count layers, not M1 to Pad"
}

set kept_lines {}
set dropped 0
set skipping 0
set numbers_seen {}
foreach line [split $text "\n"] {
  if {[regexp {^LayerCount\s+\d+} $line]} {
    lappend kept_lines "LayerCount $top_number"
    continue
  }
  if {[regexp {^Metal\s+(\d+)\s+(\w+)(.*)$} $line -> metal kind rest]} {
    lappend numbers_seen $metal
    set numbers [concat $metal [regexp -all -inline {\d+} $rest]]
    set skipping 0
    foreach number $numbers {
      if {$number > $top_number} {
        set skipping 1
      }
    }
    if {$metal == $top_number && $kind eq "OVERUNDER" && $rest eq ""} {
      set skipping 1
    }
    if {$skipping} {
      incr dropped
      continue
    }
    lappend kept_lines $line
    if {$metal == $top_number && $kind in {UNDER DIAGUNDER} && $rest eq ""} {
      set skipping 2
    }
    continue
  }
  if {[regexp {^END DensityModel} $line]} {
    set skipping 0
  }
  if {$skipping == 1} {
    continue
  }
  if {$skipping == 2 && [regexp {^WIDTH Table} $line]} {
    lappend kept_lines "WIDTH Table 0 entries: "
    continue
  }
  lappend kept_lines $line
}
foreach number [concat [lsort -integer -unique $numbers_seen]] {
  if {$number < 1 || $number > $layer_count} {
    fail "rcx_patterns.rules has tables for layer $number of $layer_count"
  }
}
if {$dropped == 0} {
  fail "rcx_patterns.rules has no tables above layer $top_number to remove"
}
set derived [join $kept_lines "\n"]
foreach {-> metal rest} [regexp -all -inline -line {^Metal\s+(\d+)\s+\w+(.*)$} $derived] {
  foreach number [concat $metal [regexp -all -inline {\d+} $rest]] {
    if {$number > $top_number} {
      fail "rcx_patterns.rules still holds a table of layer $number after the cut"
    }
  }
}
write_text [file join $out rcx_patterns.rules] $derived
note rcx_patterns.rules "LayerCount $layer_count to $top_number, removed $dropped tables of layers 8 to 10 (M8, M9, Pad)"

# ------------------------------------------------------------------------------
# Routing tracks
# ------------------------------------------------------------------------------

set text [read_text [file join $kit openRoad/make_tracks.tcl]]
set kept_lines {}
set removed {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*make_tracks\s+(\S+)} $line -> name] && $name in $cut_layers} {
    lappend removed $name
    continue
  }
  lappend kept_lines $line
}
foreach name $cut_metals {
  if {$name ni $removed} {
    fail "make_tracks.tcl has no tracks on $name, so it is not the kit that this cut was written for"
  }
}
set derived [join $kept_lines "\n"]
if {[set left [cut_words $derived]] ne {}} {
  fail "make_tracks.tcl still names [join $left {, }] after the cut"
}
write_text [file join $out openRoad/make_tracks.tcl] $derived
note openRoad/make_tracks.tcl "removed the tracks of [join $removed {, }]"

# ------------------------------------------------------------------------------
# KLayout technology and layer properties
# ------------------------------------------------------------------------------

set text [read_text [file join $kit KLayout/asap7.lyt]]
if {![regexp {<layer-map>(layer_map\('BOUNDARY[^<]*)</layer-map>} $text -> layer_map]} {
  fail "asap7.lyt has no LEF/DEF layer map"
}
set entries {}
set removed {}
foreach entry [regexp -all -inline {'[^']*'} $layer_map] {
  regexp {'([A-Za-z0-9]+)} $entry -> name
  if {$name in $cut_layers} {
    lappend removed [string trim $entry ']
  } else {
    lappend entries $entry
  }
}
foreach name [concat $cut_metals $cut_vias] {
  if {[lsearch -glob $removed "$name *"] < 0} {
    fail "asap7.lyt maps no $name, so it is not the kit that this cut was written for"
  }
}
set text [string map [list $layer_map "layer_map([join $entries {;}])"] $text]
set map_removed [llength $removed]

set kept_lines {}
set removed {}
foreach line [split $text "\n"] {
  if {[regexp {<connection>([^<]*)</connection>} $line -> chain] ||
      [regexp {<symbols>([A-Za-z0-9]+)=} $line -> chain]} {
    set names [split $chain ,]
    set cut 0
    foreach name $names {
      if {$name in $cut_layers} {
        set cut 1
      }
    }
    if {$cut} {
      lappend removed $chain
      continue
    }
  }
  lappend kept_lines $line
}
set text [join $kept_lines "\n"]

# The LEF/DEF reader takes the derived technology LEF, by its full path,
# because a relative one counts from the folder of each DEF that is streamed.
set tech_lef [file join $out $lef_name]
if {![regsub {<lef-files>[^<]*</lef-files>} $text "<lef-files>$tech_lef</lef-files>" text]} {
  fail "asap7.lyt names no LEF file"
}
regsub {<base-path>[^<]*</base-path>} $text "<base-path>[file join $out KLayout]</base-path>" text
if {[set left [cut_words [regsub -all {<[^>]*>} $text " "] "\x01"]] ne {}} {
  fail "asap7.lyt still names [join $left {, }] after the cut"
}
write_text [file join $out KLayout/asap7.lyt] $text
note KLayout/asap7.lyt "removed $map_removed layer map entries of V7 to V9, M8 and M9, the connections and symbols [join $removed {, }]; LEF is the derived one"

set text [read_text [file join $kit KLayout/asap7.lyp]]
set kept_lines {}
set block {}
set removed {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*<properties>\s*$} $line]} {
    set block [list $line]
    continue
  }
  if {[llength $block] == 0} {
    lappend kept_lines $line
    continue
  }
  lappend block $line
  if {[regexp {^\s*</properties>\s*$} $line]} {
    set body [join $block "\n"]
    if {[regexp {<source>(\d+)/} $body -> number] && $number in $gds_numbers} {
      regexp {<name>([^<]*)</name>} $body -> name
      lappend removed [regsub -all {\s+} [string trim $name] " "]
    } else {
      lappend kept_lines {*}$block
    }
    set block {}
  }
}
set derived [join $kept_lines "\n"]
if {[llength $removed] == 0} {
  fail "asap7.lyp shows none of the GDS layers $gds_numbers"
}
write_text [file join $out KLayout/asap7.lyp] $derived
note KLayout/asap7.lyp "removed [llength $removed] layer views: [join $removed {, }]"

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

set header "Layers removed from the ASAP7 stack: [join $cut_layers {, }] (top layer $top_layer)\n"
append header "Kit: $kit\n"
append header "Files not listed are links to the kit's.\n\n"
write_text [file join $out STACK_MANIFEST.txt] "$header[join $manifest \n]\n"
puts "derive_stack: platform with top layer $top_layer written to $out"
