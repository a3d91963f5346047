# ==============================================================================
# shift.sdc    Scan shift mode constraints of the read splitter
# ==============================================================================

# Times in ps, capacitances in fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The tester drives both clocks from one 200 MHz source while it shifts, so
# the two are timed against each other and chains may pass between them.
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

create_clock -name ref_clk -period 5000 [get_ports ref_clk]
set_clock_uncertainty -setup 300 [get_clocks ref_clk]
set_clock_uncertainty -hold  8   [get_clocks ref_clk]

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# Shift mode, with every scan flop taking its scan input and every clock gate
# open.
set_case_analysis 1 [get_ports scan_en]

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
# Ports
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Scan chains
# The chain of the ref_clk flops is stitched to the last index.
set ref_chain    53
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $ref_chain} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set scan_inputs  [get_ports $core_scan_in]
set scan_outputs [get_ports $core_scan_out]
set ref_scan_in  [get_ports "scan_in\[$ref_chain\]"]
set ref_scan_out [get_ports "scan_out\[$ref_chain\]"]
set_input_delay  {*}$core_outside -max 1000 $scan_inputs
set_input_delay  {*}$core_outside -min 0    $scan_inputs
set_output_delay {*}$core_outside -max 1000 $scan_outputs
set_output_delay {*}$core_outside -min 0    $scan_outputs

# The ref_clk chain's ports
set ref_outside [at_mean_arrival ref_clk]
set_input_delay  {*}$ref_outside -max 1000 $ref_scan_in
set_input_delay  {*}$ref_outside -min 0 $ref_scan_in
set_output_delay {*}$ref_outside -max 1000 $ref_scan_out
set_output_delay {*}$ref_outside -min 0 $ref_scan_out

# Functional ports, which the tester drives and strobes at the shift clock
set data_inputs [get_ports {
  pcie*_req_ready
  pcie*_cpl_valid
  pcie*_cpl_sop
  pcie*_cpl_eop
  pcie*_cpl_data*
  egress_ready
  desc_valid
  desc_data*
  status_ready
}]
set data_outputs [get_ports {
  pcie*_req_valid
  pcie*_req_data*
  pcie*_cpl_credit
  pcie*_cpl_active
  egress_valid
  egress_data*
  egress_keep*
  egress_last
  egress_id*
  egress_error
  desc_ready
  status_valid
  status_data*
}]
set_input_delay  {*}$core_outside -max 1000 $data_inputs
set_input_delay  {*}$core_outside -min 0    $data_inputs
set_output_delay {*}$core_outside -max 1000 $data_outputs
set_output_delay {*}$core_outside -min 0    $data_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Each reset pin feeds only the first stage of its own two-flop synchronizer,
# so it has no clock and no hold check. Its wire is held to the bound of
# functional mode.
set_max_delay 714 -ignore_clock_latency -from [get_ports {core_rst_n ref_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ref_rst_n}]
