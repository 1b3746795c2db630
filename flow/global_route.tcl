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

# Timing is not repaired here: the setup misses are logic depth, and hold
# was repaired at FF after the tree. The global route parasitics are only
# reported, below.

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
