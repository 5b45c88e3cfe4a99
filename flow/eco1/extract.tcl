# ECO 1, extract: parasitics of a routed database, as ORFS's final report extracts them

# ASAP7 has one set of extraction rules (RCX_RULES), so every corner reads the
# same SPEF; ECO1_SPEF_COPIES names further files that get the same content
# (the final database's per-corner SPEF).
#
# Inputs: ECO1_IN, ECO1_SPEF, ECO1_SPEF_COPIES (optional).

source [file join [file dirname [info script]] common.tcl]

set input_odb [eco_require_env ECO1_IN]
set spef_file [eco_require_env ECO1_SPEF]
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

read_db $input_odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef_file
if {[info exists ::env(ECO1_SPEF_COPIES)]} {
  foreach copy $::env(ECO1_SPEF_COPIES) {
    file copy -force $spef_file $copy
  }
}
puts "extract: wrote $spef_file"
