set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
open_database 4_tree

# The SDC counts port budgets from the propagated clock arrivals once the
# tree exists.
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup, bounded: after the open repair at placement, an open repair here
# took 1,583 moves in 40 minutes to go from -350.2 to -344.6 ps (run p64-11)
# scan_en held low, as in func sign-off. The SI setup checks stay timed
# under it, and in run p64-15 u_ring_node/in_byte[5]/SI still took this
# repair's iterations (-188.7 ps after it).
set_case_analysis 0 [get_ports scan_en]
# The last gasp pass is skipped: after the iteration cap it aborted on an
# empty ECO journal (odb::dbDatabase::commitEco) on run p64-23's tree.
repair_timing -setup -repair_tns 0 -max_iterations 200 -skip_last_gasp -verbose
unset_case_analysis [get_ports scan_en]
detailed_placement -max_displacement {1000 400}

# hold at the fast corner
# The platform bars every xp cell, the HB delay cells among them. Hold
# repair needs them in front of the macro inputs, whose hold times are
# long, so they are released for this step alone.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
estimate_parasitics -placement
repair_timing -hold -hold_margin 10 -max_buffer_percent 40 -verbose
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

# Hold buffers go next to the macro inputs in the bank band, and the
# legalizer moves them out of it.
detailed_placement -max_displacement {1000 400}
optimize_mirroring
check_placement -verbose
global_connect
write_db $build/4_cts.odb

# report
estimate_parasitics -placement
tee -quiet -file $build/reports/cts.txt {report_worst_slack -max -digits 1}
tee -quiet -append -file $build/reports/cts.txt {report_tns -max -digits 1}
tee -quiet -append -file $build/reports/cts.txt {report_worst_slack -min -digits 1}
tee -quiet -append -file $build/reports/cts.txt {report_tns -min -digits 1}
tee -quiet -append -file $build/reports/cts.txt {report_clock_latency -digits 1}

report_checks -path_delay max -group_path_count 1 -format end -scenes slow
report_checks -path_delay min -group_path_count 1 -format end -scenes fast
report_checks -path_delay max -fields {fanout cap slew} -digits 1 -scenes slow
report_checks -path_delay min -fields {fanout cap slew} -digits 1 -scenes fast
