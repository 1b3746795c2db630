source [file join [file dirname [info script]] setup.tcl]

# Each call routes ROUTE_CHUNK passes and stores the route with its
# stage key, so that a route stopped with its session goes on from the
# last stored chunk. The router leaves stored wires alone in its first
# three passes (a probe on a small ASAP7 block: the markers stayed as
# stored through passes 0 to 2 and were cleared in pass 3), so a resumed
# chunk runs three passes more than it counts.
set partial $build/5_route_partial.odb
set state_file $build/5_route_partial.txt
set passes_done 0
set resume 0
if {[file exists $partial] && [file exists $state_file]} {
  set file [open $state_file]
  lassign [split [string trim [read $file]] \n] stored_key stored_passes
  close $file
  if {$stored_key eq $::env(ROUTE_KEY)} {
    set resume 1
    set passes_done $stored_passes
  }
}

if {$resume} {
  open_database 5_route_partial
  puts "route: resumed after $passes_done passes"
} else {
  file delete $partial $state_file
  open_database 5_repair

  # no detailed routing on a global route with overflow
  set file [open $build/reports/grt_overflow.txt]
  set overflow [string trim [read $file]]
  close $file
  if {![string is integer -strict $overflow] || $overflow != 0} {
    error "global route left overflow ($overflow), see $build/reports/congestion.rpt"
  }
}

set passes [expr {min($::env(ROUTE_CHUNK), $::env(ROUTE_PASSES) - $passes_done)}]
set end_iter [expr {$resume ? $passes + 2 : $passes - 1}]

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $build/reports/route_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter $end_iter \
  -verbose 1
incr passes_done $passes

# markers left, counted from the router's report
set markers -1
if {[file exists $build/reports/route_drc.rpt]} {
  set file [open $build/reports/route_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $file]]
  close $file
}
if {$markers < 0} {
  error "the router wrote no marker report"
}
puts "route: $passes_done passes, $markers markers in the report"

if {$markers > 0 && $passes_done < $::env(ROUTE_PASSES)} {
  write_db $partial
  set file [open $state_file w]
  puts $file $::env(ROUTE_KEY)
  puts $file $passes_done
  close $file
  exit
}

check_antennas -report_file $build/reports/antenna.txt
write_db $build/5_route.odb
file delete $partial $state_file
