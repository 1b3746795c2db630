set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
open_database 4_cts
set ::clock_tree_built 1
read_constraints

# Clock nets start at M4 here. The router holds to the clock layers only
# the trunk nets, which reach no register, and over the rows where the
# VSS and VDD straps on M6 lie side by side (0.67 um together, more than a
# 0.57 um gcell) M6 has no track left, so a trunk net with M5 to M7 had no
# horizontal layer in that row. On p64-20's and p64-22's trees a trunk
# net that met a buffer's pin in such a row kept its overflow through 60
# extra iterations, since the 2D route counts every layer's capacity there
# (runs/p64_22.rst). M4 gives it a horizontal layer in every row.
set_routing_layers -signal M2-M7 -clock M4-M7
source [file join [file dirname [info script]] clock_route.tcl]
set_global_routing_layer_adjustment M2-M7 $::env(GRT_ADJUSTMENT)

# Over a macro M6 is the only horizontal layer, and the overflow left with
# pin access sits there (runs/grt_gap.rst). M6 is held back nowhere, since
# it carries no pins and few vias for the detailed router to need room.
set_global_routing_layer_adjustment M6 0
pin_access

# The database is written even with overflow left, so that the congestion
# map can be read. Detailed routing starts only once it has none.
# Resistance-aware layer assignment puts the long critical nets on M6 and
# M7, which placement parasitics assume for no net.
global_route -congestion_iterations 30 -allow_congestion -resistance_aware \
  -congestion_report_file $build/reports/congestion.rpt \
  -verbose

proc report_repair {title} {
  set report $::build/reports/global_route.txt
  tee -quiet -append -file $report [list puts $title]
  tee -quiet -append -file $report {report_worst_slack -max -digits 1}
  tee -quiet -append -file $report {report_tns -max -digits 1}
  tee -quiet -append -file $report {report_worst_slack -min -digits 1}
  tee -quiet -append -file $report {report_tns -min -digits 1}
  set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  tee -quiet -append -file $report [list puts "pins over the slew and capacitance limits: $counts"]
}
file delete $build/reports/global_route.txt

# The repairs run in the session that built the route, so that the
# incremental route of the changed nets sees every other net's wires.
# Design rules are not repaired here. On run p64-17's route repair_design
# went through the nets at 4 to 18 a second, more than a session for all
# 184,433, while setup repair on the same parasitics took the worst path
# from -201.8 to +0.1 ps in eight minutes. Slew, capacitance and the
# test_mode tree are repaired on the extracted route by the ECO.
estimate_parasitics -global_routing
report_repair "global route"

# setup on the route
# scan_en is held low for setup repair, as in func sign-off.
# Placement parasitics miss the detours of the long nets in the link
# cluster by 300 to 400 ps (runs/p64_12.rst), so setup is repaired again on
# the route's own parasitics before hold. Only threshold swaps are made
# here. They keep every cell's outline and pins, so no net is routed
# again. The few cells that the repair's last pass sizes up are legalized
# with the hold buffers. On run p64-18 sizing and buffering reached +0.1 ps,
# but the legalization and incremental route that they need ended with
# congestion, and a net of the worst path went down to the die's edge and
# back, to -237 ps (runs/p64_22.rst).
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -sequence vt_swap -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_en]

# hold
# The platform bars the HB delay cells with every xp cell. They are freed
# for hold repair in front of the macro inputs, whose hold times are long.
# Hold repair may not take a path's setup slack below zero: on p64-18's
# tree with -allow_setup_violations, its delay cells on setup-tight paths
# and their routing took the worst setup slack from +0.1 to -117.1 ps
# (runs/p64_22.rst). Hold that this leaves is repaired by the ECO.
estimate_parasitics -global_routing
report_repair "after setup repair"
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -verbose
set_dont_use $delay_cells
global_route -start_incremental
detailed_placement -max_displacement {1000 400}
global_route -end_incremental -allow_congestion -resistance_aware \
  -congestion_report_file $build/reports/congestion_hold.rpt

estimate_parasitics -global_routing
report_repair "after hold repair"

# setup on the route of the hold buffers
# Threshold swaps again, on the parasitics of the incremental route. The
# last gasp pass, which sizes cells up, is skipped, since no legalization
# or route follows. On p64-18's tree this repair took -117.1 ps to -26.9 ps
# before the last gasp (runs/p64_22.rst).
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -sequence vt_swap -skip_last_gasp -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
report_repair "after the second setup repair"
write_db $build/5_grt.odb

report_checks -path_delay max -group_path_count 1 -format end -scenes slow
report_checks -path_delay min -group_path_count 1 -format end -scenes fast
report_checks -path_delay max -fields {fanout cap slew} -digits 1 -scenes slow
report_checks -path_delay min -fields {fanout cap slew} -digits 1 -scenes fast
