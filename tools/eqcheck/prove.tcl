# ==============================================================================
# prove.tcl    Equivalence of the last netlist with the RTL, by eqcheck
# ==============================================================================
#
# tclsh tools/eqcheck/prove.tcl NETLIST HINTS_DIR RUN_DIR PLATFORM_DIR THREADS RTL_FILES..

lassign $argv netlist hints run platform threads
set rtl_files [lmap file [lrange $argv 5 end] {file normalize $file}]
set top read_splitter

proc fail {message} {
  puts stderr "prove: ERROR: $message"
  exit 5
}

foreach path [list $netlist $hints/hints.lec] {
  if {![file isfile $path]} {
    fail "there is no $path"
  }
}

# eqcheck refuses a path through a link and inputs in its own folder, so the
# run takes the real path of RUN_DIR and its inputs go into in/ below it.
set run [file normalize $run]
file delete -force $run
file mkdir $run/in

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set lib_dir [file normalize $platform/lib/NLDM]
set libraries {}
foreach flavour {LVT SLVT RVT} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
}

# ------------------------------------------------------------------------------
# Reference from the RTL
# ------------------------------------------------------------------------------

# The RTL ties scan_out low and the chains drive it after stitching, so the
# port leaves both designs. The memories stay black boxes, compared at their pins.
set options [list ref --top $top --threads $threads --remove-port scan_out \
  --findings $run/in/findings.txt -o $run/in/ref.v]
foreach library $libraries {
  lappend options --lib $library
}
foreach memory {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  lappend options --blackbox $memory
  lappend rtl_files [file normalize tb/macros/$memory.v]
}
if {[catch {exec gatesyn {*}$options {*}$rtl_files >@ stdout 2>@ stderr} message]} {
  fail "the reference was not written: $message"
}

# ------------------------------------------------------------------------------
# Netlist without its scan outputs
# ------------------------------------------------------------------------------

set channel [open $netlist r]
set text [read $channel]
close $channel

set header_end [string first ";" $text [string first "module $top" $text]]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
if {![regsub {,\s*\\?scan_out\M\s*} $header "" header] && ![regsub {\\?scan_out\M\s*,\s*} $header "" header]} {
  fail "$netlist: the port scan_out is not in the header of $top"
}
if {![regsub {\moutput(\s+(?:wire\s+)?\[[^\]]+\])?\s+scan_out\s*;} $body {wire\1 scan_out;} body]} {
  fail "$netlist: scan_out is not declared an output"
}
set channel [open $run/in/net.v w]
puts -nonewline $channel "$header$body"
close $channel

# The stages of synthesis name the memories as library cells. Their box
# declarations go into each stage, so that eqcheck can read the stages as
# rungs between the two designs.
file copy $hints $run/in/hints
set channel [open $run/in/ref.v.boxes r]
set boxes [read $channel]
close $channel
foreach stage [glob -nocomplain -directory $run/in/hints *.v] {
  set channel [open $stage a]
  puts $channel $boxes
  close $channel
}

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

# Both resets are held for the eight cycles of the shorter minimum length.
# With two clocks the control rule is off, so glitches and crossings are left
# to the crossing check of sign-off. Scan is off by its enable.
set job "input_paths:
  - \['in/ref.v', 'in/ref.v.boxes'\]
  - \['in/net.v', 'in/ref.v.boxes'\]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: \[[join [lmap library $libraries {string cat ' $library '}] {, }]\]
mode: replace
reset: {core_rst_n: 0, ref_rst_n: 0}
reset_cycles: 8
golden_x: free
coarse_cells: true
clock: \['core_clk', 'ref_clk'\]
control_rule: off
constants: {scan_en: 0}
hints: \['in/hints'\]
budget_wall_s: 1200
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
"

# Keys that the hints ask for, such as the reading of clock gates
set channel [open $hints/hints.lec r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^#\s*the job needs\s+(\w+):\s*(.*)$} $line -> key value]} {
    append job "$key: $value\n"
  }
}
close $channel

set channel [open $run/job.yaml w]
puts -nonewline $channel $job
close $channel

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

# Only exit 0 is a proof. 1 is a difference, 2 no answer in the budget.
cd $run
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
if {$status == 0} {
  puts "prove: $netlist is equivalent to the RTL"
  exit 0
}
set code 5
if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} {
  set code [lindex [dict get $options -errorcode] 2]
}
puts stderr "prove: not proved (eqcheck exit $code), see $run/eqcheck.log"
exit $code
