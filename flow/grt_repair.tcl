# Hold repair on the global route, then fill.
#
# The fast corner alone is loaded. With both corners in one session the
# divided clocks' capture paths get the slow corner's latency up to the
# dividing gates, about 35 ps of hold that sign-off, one corner at a time,
# does not see. Setup is not repaired here: its misses are logic depth, and
# the hold buffers may take setup slack on a path that misses both.
set corners {fast}
source [file join [file dirname [info script]] setup.tcl]
open_database 5_grt
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.10

# The route is kept, and only the nets that the repair changes are routed
# again. The incremental grid must exist before the stored guides are read
# (grt::have_routes, also called by estimate_parasitics), or it holds none
# of their usage and the new nets are routed as if the block were empty.
global_route -start_incremental
if {![grt::have_routes]} {
  error "5_grt.odb holds no global route"
}

estimate_parasitics -global_routing
tee -quiet -file $build/reports/grt_repair.txt {puts "before hold repair, fast corner, global route parasitics"}
tee -quiet -append -file $build/reports/grt_repair.txt {report_worst_slack -min -digits 1}
tee -quiet -append -file $build/reports/grt_repair.txt {report_tns -min -digits 1}

# The platform bars every xp cell, the HB delay cells among them. They are
# released for this step alone, as after the tree. A cap of 5% of the
# cells bounds the step: the repair may keep adding buffers at an endpoint
# that it cannot mend.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 5 -verbose
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

detailed_placement -max_displacement {1000 400}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build/reports/congestion.rpt

# fill
# Every row is filled before detailed routing, so that the router sees
# the fill cells' pins and the deck's well rules hold.
# An SLVT cell's neighbours need SLVT fill, so both flavours are given.
set fill_masters {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect

write_db $build/5_repair.odb

# report
estimate_parasitics -global_routing
tee -quiet -append -file $build/reports/grt_repair.txt {puts "after hold repair"}
tee -quiet -append -file $build/reports/grt_repair.txt {report_worst_slack -min -digits 1}
tee -quiet -append -file $build/reports/grt_repair.txt {report_tns -min -digits 1}
report_checks -path_delay min -group_path_count 1 -format end
report_checks -path_delay min -fields {fanout cap slew} -digits 1
