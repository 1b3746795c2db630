set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
open_database 4_cts
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 50 \
  -congestion_report_file $build/reports/congestion.rpt \
  -verbose

# repair against global route parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 0 -max_iterations 200 -verbose
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -verbose
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
detailed_placement -max_displacement {1000 400}
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

# fill
# Every row is filled before detailed routing, so that the router sees
# the fill cells' pins and the deck's well rules hold.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
  DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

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
