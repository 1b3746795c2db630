# Hold ECO on the routed database.
#
# The routed wires are extracted beforehand (flow/extract.tcl, in a session
# of its own), hold is read at the fast corner on that SPEF, and the
# endpoints that miss get delay cells. This is the flow's only hold repair
# after the tree (flow/grt_repair.tcl says why), so the cap is 3% of the
# cells: run p64-5 needed 2,498 buffers on its global route. Only the new
# cells and the nets whose pins they change are placed and routed again;
# every other cell stays where it is. Setup is not repaired here: its misses are logic
# depth (see the README).
set corners {fast}
source [file join [file dirname [info script]] setup.tcl]
open_database 5_route
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.10

read_spef $build/5_route.spef
set before [sta::worst_slack -min]
tee -quiet -file $build/reports/eco.txt {puts "routed, extracted, fast corner"}
tee -quiet -append -file $build/reports/eco.txt {report_worst_slack -min -digits 1}
tee -quiet -append -file $build/reports/eco.txt {report_tns -min -digits 1}

if {$before < 0.0} {
  set block [ord::get_db_block]
  # where each cell stood, and as what
  set was [dict create]
  foreach inst [$block getInsts] {
    dict set was [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # The incremental grid holds none of the stored routes, so the new nets'
  # guides ignore congestion; the router lays them among the real wires.
  # Read into the grid, the routes make the incremental route stop with
  # GRT-0183 in this OpenROAD (flow/grt_repair.tcl).
  remove_fillers
  global_route -start_incremental
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  repair_timing -hold -hold_margin 5 -allow_setup_violations -max_buffer_percent 3 -verbose
  set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

  # Only new and resized cells may move while they are legalized.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $was $name] && [lindex [dict get $was $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # The wires of every net on a new, moved or resized cell are taken up,
  # so that the router lays them again.
  set changed 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $was $name] && [dict get $was $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: $changed cells new, moved or resized; wires taken up on $destroyed nets"

  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build/reports/eco_congestion.rpt
  detailed_route \
    -output_drc $build/reports/eco_drc.rpt \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
    -verbose 1

  set fill_masters {}
  foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_masters ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_masters
  global_connect
}

check_antennas -report_file $build/reports/eco_antenna.txt
write_db $build/5_eco.odb
