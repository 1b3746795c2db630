set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
open_database 4_cts
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal M2-M7 -clock M5-M7
# The lower layers keep room for pin access and the router's end-of-line
# rules. With a tenth of each layer held back, the global route of run
# p64-5 had no overflow, but the detailed router could not lay it: 117,594
# markers on M2 to M4 after three passes.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.10
pin_access
# The database is written even with overflow left, so that the congestion
# map can be read. Detailed routing starts only once it has none.
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $build/reports/congestion.rpt \
  -verbose

# Hold is repaired on this route in the next stage, flow/grt_repair.tcl,
# which also places the fill.

write_db $build/5_grt.odb

# report
estimate_parasitics -global_routing
tee -quiet -file $build/reports/global_route.txt {report_worst_slack -max -digits 1}
tee -quiet -append -file $build/reports/global_route.txt {report_tns -max -digits 1}
tee -quiet -append -file $build/reports/global_route.txt {report_worst_slack -min -digits 1}
tee -quiet -append -file $build/reports/global_route.txt {report_tns -min -digits 1}
report_checks -path_delay max -group_path_count 1 -format end -scenes slow
report_checks -path_delay min -group_path_count 1 -format end -scenes fast
report_checks -path_delay max -fields {fanout cap slew} -digits 1 -scenes slow
report_checks -path_delay min -fields {fanout cap slew} -digits 1 -scenes fast
