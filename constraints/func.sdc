# ==============================================================================
# func.sdc    Functional mode constraints of the read splitter
# ==============================================================================

# Times in ps, capacitances in fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 714 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 300 [get_clocks ref_clk]
set_clock_uncertainty -hold  8   [get_clocks ref_clk]

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# The scan enable is held low, since functional mode shifts no chain. The
# layout flow sets RS_SCAN_FREE in its environment to time the shift paths
# at this period as well, so that hold repair covers them.
if {![info exists ::env(RS_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so their delays are derated twice as far.
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories

# ------------------------------------------------------------------------------
# core_clk interfaces
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# PCIe ports
set pcie_inputs [get_ports {
  pcie*_req_ready
  pcie*_cpl_valid
  pcie*_cpl_sop
  pcie*_cpl_eop
  pcie*_cpl_data*
}]
set pcie_outputs [get_ports {
  pcie*_req_valid
  pcie*_req_data*
  pcie*_cpl_credit
  pcie*_cpl_active
}]
set_input_delay  {*}$core_outside -max 285 $pcie_inputs
set_input_delay  {*}$core_outside -min 0   $pcie_inputs
set_output_delay {*}$core_outside -max 285 $pcie_outputs
set_output_delay {*}$core_outside -min 0   $pcie_outputs

# Egress stream
set egress_inputs [get_ports egress_ready]
set egress_outputs [get_ports {
  egress_valid
  egress_data*
  egress_keep*
  egress_last
  egress_id*
  egress_error
}]
set_input_delay  {*}$core_outside -max 320 $egress_inputs
set_input_delay  {*}$core_outside -min 0   $egress_inputs
set_output_delay {*}$core_outside -max 320 $egress_outputs
set_output_delay {*}$core_outside -min 0   $egress_outputs

# Descriptor and status streams
set stream_inputs  [get_ports {desc_valid desc_data* status_ready}]
set stream_outputs [get_ports {desc_ready status_valid status_data*}]
set_input_delay  {*}$core_outside -max 360 $stream_inputs
set_input_delay  {*}$core_outside -min 0   $stream_inputs
set_output_delay {*}$core_outside -max 360 $stream_outputs
set_output_delay {*}$core_outside -min 0   $stream_outputs

# Scan ports. The chain of the ref_clk flops is stitched to the last index.
set ref_chain    53
set core_scan_in  {scan_en}
set core_scan_out {}
for {set chain 0} {$chain < $ref_chain} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set scan_inputs  [get_ports $core_scan_in]
set scan_outputs [get_ports $core_scan_out]
set ref_scan_in  [get_ports "scan_in\[$ref_chain\]"]
set ref_scan_out [get_ports "scan_out\[$ref_chain\]"]
set_input_delay  {*}$core_outside -max 360 $scan_inputs
set_input_delay  {*}$core_outside -min 0   $scan_inputs
set_output_delay {*}$core_outside -max 360 $scan_outputs
set_output_delay {*}$core_outside -min 0   $scan_outputs

# The ref_clk chain's ports
set ref_outside [at_mean_arrival ref_clk]
set_input_delay  {*}$ref_outside -max 360 $ref_scan_in
set_input_delay  {*}$ref_outside -min 0 $ref_scan_in
set_output_delay {*}$ref_outside -max 360 $ref_scan_out
set_output_delay {*}$ref_outside -min 0 $ref_scan_out

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Each reset pin feeds only the first stage of its own two-flop synchronizer,
# so it has no clock and no hold check. Its wire is held to one core_clk period.
set_max_delay 714 -ignore_clock_latency -from [get_ports {core_rst_n ref_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ref_rst_n}]

# ------------------------------------------------------------------------------
# ref_clk to core_clk
# ------------------------------------------------------------------------------

# The prescaler toggle is the one signal from ref_clk into core_clk, and it
# enters the two-flop synchronizer of the timeout unit. The clocks have no
# phase relation, so the path is bounded to one core_clk period and has no
# hold check.
set_max_delay 714 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks core_clk]
if {![info exists ::env(RS_SCAN_FREE)]} {
  set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]
}

# The layout flow keeps this hold check. Both clocks have an edge at time
# zero, so it is the check of shift mode, where the tester runs both clocks
# from one source and the core_clk tree is 270 ps longer than the ref_clk
# tree; hold repair then pads the toggle's path.

# The free scan enable of the layout flow also reaches the ref_clk registers,
# whose edges never line up with core_clk. Those paths are bounded the same way.
if {[info exists ::env(RS_SCAN_FREE)]} {
  set_max_delay 714 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ref_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ref_clk]
}

# In the layout flow alone, the free scan enable has no setup check at this
# period: it is static in functional mode and switches only in shift mode,
# whose 5 ns setup is timed by shift.sdc. Its hold checks stay, so that hold
# repair covers the shift paths.
if {[info exists ::env(RS_SCAN_FREE)]} {
  set_false_path -setup -from [get_ports scan_en]
}
