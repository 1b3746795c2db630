# Setup of one tree database on placement and on global-route parasitics,
# in one session, so that the two can be compared path by path. It routes
# the database as flow/global_route.tcl does, without its repairs, and
# writes no database.
#   GRT_DB       database to route (default 4_cts)
#   GRT_CORNERS  corners to load: "slow" (default) or "slow fast"
#   GRT_NO_PIN_ACCESS  set to skip pin access, which took a third of a run
# Writes build/flow/reports/GRT_DB_grt_{placement,route}_endpoints.txt for
# flow/timing_families.py, and prints the worst path of each path group
# and estimate.
set corners slow
if {[info exists ::env(GRT_CORNERS)]} {
  set corners $::env(GRT_CORNERS)
}
source [file join [file dirname [info script]] setup.tcl]
set database 4_cts
if {[info exists ::env(GRT_DB)]} {
  set database $::env(GRT_DB)
}
open_database $database
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(GRT_ADJUSTMENT)
set_global_routing_layer_adjustment M6 0

proc report_estimate {tag} {
  puts "== $tag"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
  # the clock arrivals at the link macros against those of their address
  # registers
  report_checks -path_delay max -to [get_pins {u_link_store/macros[*].link_macro.u_macro/addr_in[*]}] \
    -fields {fanout cap slew} -digits 1 -format full_clock_expanded
  tee -quiet -variable ends {report_checks -path_delay max -group_path_count 50000 -format end}
  set out [open $::build/reports/$::database\_grt_$tag\_endpoints.txt w]
  puts $out $ends
  close $out
}

# placement estimate, with the tree stage's clock wire model
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_estimate placement

if {![info exists ::env(GRT_NO_PIN_ACCESS)]} {
  pin_access
}
global_route -congestion_iterations 30 -allow_congestion -resistance_aware -verbose
estimate_parasitics -global_routing
report_estimate route
