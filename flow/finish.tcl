source [file join [file dirname [info script]] setup.tcl]
open_database 5_eco
global_connect
write_db $build/6_final.odb

write_def $build/6_final.def
# fill, decaps and taps have no Liberty view and stay out of the netlist
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog $build/6_final.v -remove_cells $physical_only
write_abstract_lef -bloat_occupied_layers $build/vqm.lef

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
