source [file join [file dirname [info script]] setup.tcl]
open_database 2_pdn
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# synthesis buffers
# No clock tree exists yet and the RTL instantiates no buffer, so every
# buffer here came from synthesis and goes.
remove_buffers
buffer_ports -inputs -outputs

# Timing-driven placement is left off. It runs repair_design inside the
# placer, which took over half an hour at 200,000 cells, and place.tcl
# repairs once the cells have their places.
global_placement -routability_driven -density 0.60

set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] scan_stitch.tcl]

# The global placer lets cells spill into blockages. Legalizing here moves
# them out of the macro halos and the bank band, up to 108 um (400 rows),
# so the checks on this database see the keep-outs as they will stay.
detailed_placement -max_displacement {1000 400}
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

write_db $build/3_gpl.odb
