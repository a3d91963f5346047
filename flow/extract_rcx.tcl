# ==============================================================================
# extract_rcx.tcl    OpenRCX parasitics of a routed DEF
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set def_file  [setting RCX_DEF  ""]
set spef_file [setting RCX_SPEF ""]
if {$def_file eq "" || $spef_file eq "" || ![file exists $def_file]} {
  error "RCX_DEF must name a routed DEF and RCX_SPEF the SPEF to write"
}

read_libraries 1
read_def $def_file

# The technology LEF gives the cuts no resistance. The platform's RC script
# sets it in the units of the libraries, which are read for that alone.
source $rc_script
foreach via {V1 V2 V3 V4 V5 V6} {
  set ohms [[[ord::get_db_tech] findLayer $via] getResistance]
  if {$ohms <= 0} {
    error "via layer $via has no resistance"
  }
  puts "rcx: $via [format %.1f $ohms] ohm a cut"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef_file
