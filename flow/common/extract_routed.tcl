# Extraction of a routed layout

# Read the layout
foreach lef $::env(LEVEL_LEFS) {
  read_lef $lef
}
read_def $::env(LEVEL_DEF)

# Extract with the platform's rules
source [file join [file dirname [file normalize [info script]]] cut_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LEVEL_SPEF)
