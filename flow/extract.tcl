# Extracts a routed database into a SPEF of the same name, and writes no
# database: extract_parasitics drops the router's patches from the one in
# memory.
source [file join [file dirname [info script]] setup.tcl]
set name $::env(EXTRACT_DB)
open_database $name
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$name.spef
