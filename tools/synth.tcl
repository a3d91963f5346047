# ==============================================================================
# synth.tcl    Synthesis of the read splitter for gatesyn
# ==============================================================================
#
# gatesyn tools/synth.tcl PLATFORM_DIR NETLIST REPORT_DIR THREADS RTL_FILES..

lassign $argv platform netlist reports threads
set rtl_files [lrange $argv 4 end]
set top read_splitter
file mkdir $reports
set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries at the slow corner
# ------------------------------------------------------------------------------

# LVT is read first: it sets the units (ps, fF) and is the main flavour.
# SLVT serves where LVT misses the clock.
set lib_dir $platform/lib/NLDM
foreach flavour {LVT SLVT} {
  read_liberty \
    $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
}

# Memories last, since their Liberty is in ns and pF
read_liberty \
  $lib_dir/fakeram_256x128.lib \
  $lib_dir/fakeregfile_128x64.lib \
  $lib_dir/fakeregfile_64x64.lib

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Every flop must have a scan twin, since the layout swaps them for SDFH
# cells: DFFHQx4 and DFFLQx4 (Q output), the set/reset flop and the latches
# have none. Scan flops come in with that swap, and one clock gate cell
# serves every enable. The smallest sizes stay out for routing, as in the
# kit's flow.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  DFFHQx4*
  DFFLQx4*
  DFFASRHQNx1*
  DHL*
  DLL*
  ICGx2*
  ICGx3*
  ICGx4*
  ICGx5*
  ICGx6*
  ICGx8*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ------------------------------------------------------------------------------
# Seven-metal stack
# ------------------------------------------------------------------------------

read_lef \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef \
  $platform/lef/fakeregfile_128x64.lef \
  $platform/lef/fakeregfile_64x64.lef
source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Registers and clock gates
# ------------------------------------------------------------------------------

# Registers keep their names and are neither dropped nor joined when they are
# constant or equal, so that the rtl check of sign-off pairs them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The inferred gates get their test enable tied low. The scan insertion of the
# layout connects it to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

read_rtl -top $top {*}$rtl_files
link_design
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Sign-off counts port budgets from the mean clock arrival at the registers.
# An ideal clock of zero latency gives synthesis the same budgets; it would
# otherwise take the depth of the tree off every output.
set_clock_latency 0 [get_clocks {core_clk ref_clk}]

# ------------------------------------------------------------------------------
# Synthesis and reports
# ------------------------------------------------------------------------------

# The stages and the hints on gated registers guide the equivalence check.
synthesize -stages $reports/hints
write_hints $reports/hints

report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate -path_count 20 > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
write_register_record $reports/registers.tsv
write_netlist $netlist
