# one corner a session, so that the fast view gets no slow arrivals
set corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] setup.tcl]
open_database 6_final
set ::clock_tree_built 1
read_constraints
read_spef $build/6_final.spef
write_timing_model -library_name vqm_$::env(VIEW_CORNER) -cell_name vqm $build/vqm_$::env(VIEW_CORNER).lib
