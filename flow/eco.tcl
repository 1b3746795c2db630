# Hold repair on the routed database, in one mode at the fast corner.
#
# The ECO stage runs this in shift, capture and func mode. In the two test
# modes (constraints/vqm_shift.sdc) the ring and core registers share the
# test clock, so their crossings are timed for hold there alone. Shift
# times the scan inputs, and capture the data inputs, which the scan
# flops' hold checks leave out while scan_en is high.
#
# Each session reads the routed wires' SPEF (flow/extract.tcl), gives the
# endpoints that miss delay cells, legalizes the new and resized cells
# alone, and adds the cells it placed or changed to $build/eco_changed.txt.
# It routes nothing: flow/eco_route.tcl lays the nets of those cells among
# the stored wires.
#
# No incremental global route is opened here. Opened from a database, its
# end re-routed 132,361 of 174,132 nets in this OpenROAD and took up their
# detailed wires (a probe on run p64-6's 5_route.odb), so that the router
# then laid the whole block again.
#
# ECO_MODE names the mode, ECO_IN and ECO_OUT the databases, and
# ECO_BUFFER_PERCENT caps the new cells as a share of the block's.
set corners {fast}
source [file join [file dirname [info script]] setup.tcl]
open_database $::env(ECO_IN)
set ::clock_tree_built 1
set warnings [read_constraints]
set_routing_layers -signal M2-M7 -clock M5-M7
read_spef $build/5_route.spef

set mode $::env(ECO_MODE)
set report $build/reports/eco_$mode.txt
set before [sta::worst_slack -min]
tee -quiet -file $report [list puts "$mode, fast corner, wires of 5_route extracted"]
tee -quiet -append -file $report {report_worst_slack -min -digits 1}
tee -quiet -append -file $report {report_tns -min -digits 1}

set block [ord::get_db_block]
set changed {}
if {$before < 0.0} {
  # where each cell stood, and as what
  set was [dict create]
  foreach inst [$block getInsts] {
    dict set was [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  remove_fillers
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 5 -allow_setup_violations \
    -max_buffer_percent $::env(ECO_BUFFER_PERCENT) -verbose
  set_dont_use $delay_cells

  # Only new and resized cells may move while they are legalized.
  set held {}
  set free 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $was $name] && [lindex [dict get $was $name] 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    } else {
      incr free
    }
  }
  puts "eco: $free new or resized cells to legalize, [llength $held] held"
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  set new 0
  set resized 0
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $was $name]} {
      incr new
    } elseif {[lindex [dict get $was $name] 1] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[lindex [dict get $was $name] 0] ne [$inst getLocation]} {
      incr moved
    } else {
      continue
    }
    lappend changed $name
  }
  set line "eco: $new new, $resized resized, $moved moved cells"
  puts $line
  tee -quiet -append -file $report [list puts $line]
  tee -quiet -append -file $report {report_worst_slack -min -digits 1}
  tee -quiet -append -file $report {report_tns -min -digits 1}
}

set out [open $build/eco_changed.txt a]
foreach name $changed {
  puts $out $name
}
close $out
write_db $build/$::env(ECO_OUT).odb
