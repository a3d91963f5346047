# ==============================================================================
# settings.tcl    Inputs and settings of the layout stages
# ==============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set design        read_splitter
set platform_dir  [setting PLATFORM_DIR  build/platform]
set build_dir     [setting BUILD_DIR     build]
set netlist       [setting SYNTH_NETLIST $build_dir/synth/$design.v]
set sdc_file      [setting SDC_FILE      constraints/func.sdc]
set tech_lef      [setting TECH_LEF      [lindex [glob -nocomplain $platform_dir/lef/*tech*.lef] 0]]
set rc_script     [setting SET_RC_TCL    $platform_dir/setRC.tcl]
set tracks_script [setting MAKE_TRACKS   $platform_dir/openRoad/make_tracks.tcl]
if {$tech_lef eq "" || ![file exists $tech_lef]} {
  error "no technology LEF in $platform_dir/lef; derive the platform first"
}

# Cell views of every flavour in the netlist, at the SS corner
set vt_flavours   [setting VT_FLAVOURS {L SL}]
set macro_cells   {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}

set cell_lefs {}
set liberty_files {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach family [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                       OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib \
                       SIMPLE_${vt}VT_SS_nldm_211120.lib.gz] {
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_$family
  }
}
foreach macro $macro_cells {
  lappend cell_lefs     $platform_dir/lef/$macro.lef
  lappend liberty_files $platform_dir/lib/NLDM/$macro.lib
}

# ------------------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------------------

set floorplan_db  $build_dir/floorplan/$design.odb
set pdn_db        $build_dir/pdn/$design.odb
set place_db      $build_dir/place/$design.odb
set tree_db       $build_dir/cts/tree.odb
set cts_db        $build_dir/cts/$design.odb
set route_db      $build_dir/route/$design.odb
set final_db      $build_dir/final/$design.odb

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set core_utilization   58.0        ;# cells and macros over the core, percent
set core_aspect        1.5         ;# core width over height
set core_outline       {330.588 220.320} ;# core frozen with the RTL, um
set core_margin        2.16        ;# core to die edge, um
set macro_halo         {1.08 2.16} ;# rows kept clear around macros, x and y, um
set bank_channel       10.8        ;# between the pin edges of a bank pair, um
set strip_min_height   20.0        ;# least south strip under the bank columns, um

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chain_limit   800         ;# flops in one chain
set scan_chain_fill    0.9         ;# planned share of the limit

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------

set signal_layers      M2-M7
set clock_layers       M4-M7
set place_density      0.60

# Clock tree: skew bound for the builder, buffers, and the layer whose
# resistance the clock wires are estimated with
set clock_max_skew     [setting CLOCK_MAX_SKEW 25]
set clock_buffers      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer  BUFx16f_ASAP7_75t_SL
set clock_wire_layer   M5
# A memory clock pin takes about 25 fF: behind a BUFx8 it was 40 ps from the
# buffer's input at SS, the latest sinks of the tree in run 9
set memory_clock_buffer BUFx16f_ASAP7_75t_SL
set hold_margin        3
# Hold slack in ps that the timing ECO on the extracted layout keeps in hand at
# FF. Without it, run 10 left 1.1 ps at sign-off, too little for flat timing
# of the block inside the chip, where the clock arrives through the chip's own
# tree and hold inside the block reads worse than in the block alone.
set routed_hold_margin 8
set filler_cells       {}
foreach vt $vt_flavours {
  foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
    lappend filler_cells ${filler}_ASAP7_75t_$vt
  }
}
set hold_cells         {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

proc read_libraries {with_liberty} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  if {$with_liberty} {
    foreach lib $::liberty_files {
      read_liberty $lib
    }
  }
}

# Slow and fast corners for the stages from the clock tree on: setup is
# repaired at SS and hold at FF. The memories have one view, read at both.
set corner_names {SS FF}

proc read_corner_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  define_corners {*}$::corner_names
  foreach corner $::corner_names {
    foreach lib $::liberty_files {
      if {[string match *fake* [file tail $lib]]} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty -corner $corner [string map [list _SS_ _${corner}_] $lib]
      }
    }
  }
}

# Steps that need the router's own commands come from a file of procedures
# that the build names in LAYOUT_HOOKS
proc source_hooks {} {
  set hooks_file [setting LAYOUT_HOOKS ""]
  if {$hooks_file eq "" || ![file exists $hooks_file]} {
    error "LAYOUT_HOOKS names no file of router steps"
  }
  uplevel #0 [list source $hooks_file]
}

proc write_stage {db_file} {
  file mkdir [file dirname $db_file]
  write_db  $db_file
  write_def [file rootname $db_file].def
}
