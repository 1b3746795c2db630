# Repair on the routed database, one session a step, each reading the
# routed wires' SPEF (flow/extract.tcl). ECO_MODE names the step:
#
#   design    slew and capacitance at the slow corner (func mode)
#   func      hold at the fast corner
#   shift     hold at the fast corner in shift mode
#   capture   hold at the fast corner in capture mode
#   setup     setup at the slow corner (func mode), by threshold swaps
#
# The setup step swaps cells between the LVT and SLVT libraries alone.
# Their abstracts differ only in the threshold implant (the LVTN and LVTP
# against the SLVTN and SLVTP obstructions), so a swapped cell keeps its
# outline, pins and wires and is neither legalized nor routed again. It
# runs after the hold steps, on the parasitics of the route before the
# ECO; the hold cells' new nets have none there until they are routed.
#
# In the two test modes (constraints/vqm_shift.sdc) the ring and core
# registers share the test clock, so their crossings are timed for hold
# there alone. Shift times the scan inputs, and capture the data inputs,
# which the scan flops' hold checks leave out while scan_en is high, and
# scan_en itself, which capture leaves free.
#
# Each session legalizes the new and resized cells alone and adds the
# cells it placed or changed to $build/eco_changed.txt. It routes nothing:
# flow/eco_route.tcl lays the nets of those cells among the stored wires.
#
# No incremental global route is opened here. Opened from a database, its
# end re-routed 132,361 of 174,132 nets in this OpenROAD and took up their
# detailed wires (a probe on run p64-6's 5_route.odb), so that the router
# then laid the whole block again.
#
# ECO_IN and ECO_OUT name the databases, and ECO_BUFFER_PERCENT caps the
# hold cells as a share of the block's.
set mode $::env(ECO_MODE)
set corners [expr {$mode in {design setup} ? "slow" : "fast"}]
source [file join [file dirname [info script]] setup.tcl]
open_database $::env(ECO_IN)
set ::clock_tree_built 1
set warnings [read_constraints]
set_routing_layers -signal M2-M7 -clock M4-M7
read_spef $build/5_route.spef

proc report_state {report title} {
  tee -quiet -append -file $report [list puts $title]
  if {$::mode eq "design"} {
    # sta::max_fanout_violation_count crashes in this OpenROAD, and the
    # constraints set no fanout limit
    set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    tee -quiet -append -file $report [list puts "pins over the slew and capacitance limits: $counts"]
    return [tcl::mathop::+ {*}$counts]
  }
  if {$::mode eq "setup"} {
    tee -quiet -append -file $report {report_worst_slack -max -digits 1}
    tee -quiet -append -file $report {report_tns -max -digits 1}
    return [expr {[sta::worst_slack -max] < 0.0}]
  }
  tee -quiet -append -file $report {report_worst_slack -min -digits 1}
  tee -quiet -append -file $report {report_tns -min -digits 1}
  return [expr {[sta::worst_slack -min] < 0.0}]
}

set report $build/reports/eco_$mode.txt
file delete $report
set needed [report_state $report "$mode, $corners corner, wires of 5_route extracted"]

set block [ord::get_db_block]
set changed {}
if {$needed} {
  # where each cell stood, and as what
  set was [dict create]
  foreach inst [$block getInsts] {
    dict set was [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  if {$mode ne "setup"} {
    remove_fillers
  }
  if {$mode eq "setup"} {
    # scan_en is held low, as in func sign-off
    set_case_analysis 0 [get_ports scan_en]
    # ECO_SETUP_SEQUENCE is vt_swap; another sequence is stopped by the
    # check below
    set sequence [expr {[info exists ::env(ECO_SETUP_SEQUENCE)] ? $::env(ECO_SETUP_SEQUENCE) : "vt_swap"}]
    repair_timing -setup -sequence $sequence -skip_last_gasp -repair_tns 100 -verbose
    unset_case_analysis [get_ports scan_en]
  } elseif {$mode eq "design"} {
    # test_mode is held by case analysis in every mode, and repair leaves
    # such nets alone, so the port gets a strong driver of its own
    set port [$block findBTerm test_mode]
    set box [$port getBBox]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets [[$port getNet] getName]] \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name test_mode_drive -net_name test_mode_driven
    repair_design -slew_margin 10 -cap_margin 10 -verbose
  } else {
    set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin 5 -allow_setup_violations \
      -max_buffer_percent $::env(ECO_BUFFER_PERCENT) -verbose
    set_dont_use $delay_cells
  }

  # A threshold swap keeps the cell's footprint. Anything else that the
  # setup step changed would need legalizing and routing, so it stops.
  if {$mode eq "setup"} {
    set swaps 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $was $name]} {
        error "eco: the setup step added $name"
      }
      set before [lindex [dict get $was $name] 1]
      set after [[$inst getMaster] getName]
      if {$before eq $after} continue
      if {[regsub {_ASAP7_75t_S?L$} $before {}] ne [regsub {_ASAP7_75t_S?L$} $after {}]} {
        error "eco: the setup step changed $name from $before to $after, not a threshold swap"
      }
      incr swaps
    }
    set line "eco: $swaps threshold swaps"
    puts $line
    report_state $report $line
    write_db $build/$::env(ECO_OUT).odb
    exit
  }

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
  report_state $report $line
}

set out [open $build/eco_changed.txt a]
foreach name $changed {
  puts $out $name
}
close $out
write_db $build/$::env(ECO_OUT).odb
