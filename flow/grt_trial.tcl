# A trial global route of the repaired tree (4_cts.odb) with other layer
# adjustments, to judge them before a full run. It writes the congestion
# report and no database.
#   GRT_ADJUST      pairs of layer and share held back, e.g. "M2 0.35 M3 0.3"
#   GRT_ITERATIONS  congestion iterations
source [file join [file dirname [info script]] setup.tcl]
open_database 4_cts
# The constraints name the clocks, so that the router knows the clock nets
# and keeps their trunks on M5 to M7 as in flow/global_route.tcl.
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-M7 -clock M5-M7
foreach {layer share} $::env(GRT_ADJUST) {
  set_global_routing_layer_adjustment $layer $share
}
pin_access
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion \
  -congestion_report_file $build/reports/grt_trial_congestion.rpt \
  -verbose
