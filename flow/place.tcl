# ==============================================================================
# place.tcl    Placement, scan stitching, design repair and legalization
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_libraries 1
read_db  $pdn_db
read_sdc $sdc_file
source   $rc_script

set_routing_layers -signal $signal_layers -clock $clock_layers

# Added cells use the flavours of synthesis; SLVT is capped at 28% of the
# cells and serves only where LVT misses the clock
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ------------------------------------------------------------------------------
# First placement and scan chains
# ------------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

file mkdir [file dirname $place_db]
scan_stitch      [file rootname $place_db].scan
scan_enable_tree [[ord::get_db] findMaster BUFx4_ASAP7_75t_[flop_flavour]] 32 16

# ------------------------------------------------------------------------------
# Placement with the chains
# ------------------------------------------------------------------------------

global_placement -timing_driven -incremental -density $place_density

# Legalization reads a density cap as a full blockage, so the channel caps,
# which have done their work in global placement, are removed here
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Every port gets a buffer of its own, which keeps the outside load and
# slew off the logic behind it
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

# Setup repair before the tree, so that placed timing shows what the RTL
# leaves; hold waits for the tree
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# Supply pins of the cells added here
global_connect

report_design_area
write_stage $place_db

# Netlist of the placed design for the equivalence proof, without the cells
# that carry no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file rootname $place_db].v
