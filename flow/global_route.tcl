set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
open_database 4_cts
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal M2-M7 -clock M5-M7
# A tenth of each layer is held back. With a quarter held back the trial
# route of run p64-4 overflowed by 11,623; with a tenth, by 341.
set_global_routing_layer_adjustment M2-M7 0.10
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
