# A trial global route of the repaired tree (4_cts.odb) or of another
# stage's database with other layer adjustments, to judge them before a
# full run. It writes its congestion report, and its database only when
# asked.
#   GRT_DB          database to route (default 4_cts)
#   GRT_ADJUST      pairs of layer and share held back, e.g. "M2 0.35 M3 0.3"
#   GRT_ITERATIONS  congestion iterations
#   GRT_NAME        name of the trial's report and database (default grt_trial)
#   GRT_WRITE_DB    1 to write build/<GRT_NAME>.odb
#   GRT_NO_PIN_ACCESS  set to skip pin access, which is most of a short trial
source [file join [file dirname [info script]] setup.tcl]
set name grt_trial
if {[info exists ::env(GRT_NAME)]} {
  set name $::env(GRT_NAME)
}
set database 4_cts
if {[info exists ::env(GRT_DB)]} {
  set database $::env(GRT_DB)
}
open_database $database
# The constraints name the clocks, so that the router knows the clock nets
# and keeps their trunks on M5 to M7 as in flow/global_route.tcl.
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer share} $::env(GRT_ADJUST) {
  set_global_routing_layer_adjustment $layer $share
}
if {![info exists ::env(GRT_NO_PIN_ACCESS)]} {
  pin_access
}
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion \
  -congestion_report_file $build/reports/$name\_congestion.rpt \
  -verbose
if {[info exists ::env(GRT_WRITE_DB)] && $::env(GRT_WRITE_DB) == 1} {
  write_db $build/$name.odb
}
