source [file join [file dirname [info script]] setup.tcl]
open_database 5_eco
global_connect
write_db $build/6_final.odb

write_def $build/6_final.def
write_verilog $build/6_final.v -remove_cells [find_physical_only_masters]
write_abstract_lef -bloat_occupied_layers $build/vqm.lef

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
