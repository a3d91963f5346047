# ==============================================================================
# final.tcl    Extraction and timing ECO on the routed layout
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source_hooks

read_corner_libraries
read_db  $route_db
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source   $rc_script

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set rules [file join $platform_dir rcx_patterns.rules]
hook_extract $rules 0
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------------------
# Timing ECO
# ------------------------------------------------------------------------------

# The routed tree is evened out first, since routing and the hold buffers
# spread its skew well beyond what the builder left
hook_routed_clock_repair $clock_max_skew $rules
report_clock_skew

# Repairs on the extracted layout reroute only the nets that they touch
unset_dont_use $hold_cells
hook_routed_timing_repair $rules $routed_hold_margin
set_dont_use $hold_cells

# ------------------------------------------------------------------------------
# Checks and views
# ------------------------------------------------------------------------------

# The views are written before the last extraction, which may drop the
# router's patches
file mkdir [file dirname $final_db]
check_placement -verbose
check_antennas
set faults [hook_route_faults [file rootname $final_db].drc.rpt]
puts "final: $faults wiring faults"

global_connect
write_stage $final_db
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file rootname $final_db].v

hook_extract $rules 1
write_spef [file rootname $final_db].spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
