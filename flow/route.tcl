# ==============================================================================
# route.tcl    Global routing, repair, detailed routing and fillers
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_corner_libraries
read_db  $cts_db
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source   $rc_script

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ------------------------------------------------------------------------------
# Global routing and repair
# ------------------------------------------------------------------------------

file mkdir [file dirname $route_db]
global_route -congestion_report_file [file rootname $route_db].congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db [file rootname $route_db].global.odb

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

detailed_route -output_drc [file rootname $route_db].drc.rpt -verbose 1
check_antennas

# ------------------------------------------------------------------------------
# Fillers
# ------------------------------------------------------------------------------

filler_placement $filler_cells
check_placement -verbose
global_connect

write_stage $route_db
