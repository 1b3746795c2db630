source [file join [file dirname [info script]] setup.tcl]
open_database 3_place
read_constraints
set_routing_layers -signal M2-M7 -clock M5-M7

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree is routed on M5 to M7, far below the platform's clock wire
# estimate of 51 ohm/um.
set_wire_rc -clock -layer M5

proc find_inst {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [$::block getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "expected one instance $pattern, found [llength $found]"
  }
  return [$::block findInst [lindex $found 0]]
}

proc location_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_near {inst x y} {
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

proc new_buffer {name master input output x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_near $inst $x $y
  return $inst
}

# root of the core clock
# The two dividing gates and the ring clock mux hang on the pin's net in
# the first rows above the bank band, straight north of the pin, and every
# other core sink moves behind one buffer there. The half and quarter trees
# then start from the same point as the core tree.
set root_net [[$block findBTerm clk_core] getNet]
lassign [location_of [lindex [[$block findBTerm clk_core] getBPins] 0]] pin_x pin_y
set root_y 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set root_y [expr {max($root_y, [[$inst getBBox] yMax] + round(4.32 * $dbu))}]
  }
}
set at_root {}
foreach pattern {*u_half_gate*u_icg *u_quarter_gate*u_icg *u_ring_mux*u_mux} {
  set inst [find_inst $pattern]
  place_near $inst $pin_x $root_y
  lappend at_root [$inst getName]
}

# The dividing gates drive whole trees, and the bank and staging gates
# one macro each.
foreach name [lrange $at_root 0 1] {
  [$block findInst $name] swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
}
foreach inst [$block getInsts] {
  if {[string match *u_icg [$inst getName]] && [$inst getName] ni $at_root} {
    $inst swapMaster [$db findMaster ICGx2_ASAP7_75t_L]
  }
}

set core_net [odb::dbNet_create $block clk_core_tree]
$core_net setSigType CLOCK
foreach iterm [$root_net getITerms] {
  if {[[$iterm getInst] getName] in $at_root} continue
  $iterm connect $core_net
}
new_buffer clk_core_tree_root BUFx12f_ASAP7_75t_L $root_net $core_net $pin_x $root_y

# The tree builder moves clock gates to the middle of their sinks. The root
# cells are legalized where they stand and then held there.
detailed_placement -max_displacement {1000 400}
foreach name [concat $at_root clk_core_tree_root] {
  [$block findInst $name] setPlacementStatus FIRM
}

# macro clock pins
# The tree builder gives macros, and clock gates that drive macros, a tree
# of their own that is clocked well ahead of the registers beside them. The
# link macros, the descriptor files and the bank and staging gates come off
# before the tree and join the nearest register leaf after it.
set detached {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set pins {clk rclk wclk}
  } elseif {[string match *u_icg $name] && $name ni $at_root} {
    set pins {CLK}
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $pins} continue
    set net [$iterm getNet]
    if {[llength [$net getITerms]] < 3} continue
    lappend detached [list $iterm $net]
    $iterm disconnect
  }
}
puts "clock pins detached: [llength $detached]"

# tree
# SLVT buffers and leaf clusters of up to 30 registers keep the trees
# shallow. The short net from the pin to the root cells gets no tree.
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 60 \
  -clk_nets {clk_core_tree clk_half clk_quarter ring_clk} \
  -repair_clock_nets

# The tree builder puts a chain of delay buffers ahead of the dividing
# gates to match its own estimate of the core tree. The domains are
# balanced below from the timer's arrivals instead.
set delays {}
foreach inst [$block getInsts] {
  if {[string match *delaybuf_* [$inst getName]]} {
    lappend delays [$inst getName]
  }
}
puts "tree builder delay buffers removed: [llength $delays]"
if {[llength $delays]} {
  remove_buffers {*}$delays
}

# tree nets below a clock net, through the tree's buffers, as pairs of
# net and whether it drives registers
proc tree_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set registers 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      } elseif {[string match {*DFF*} $master] || [string match {SDF*} $master]} {
        incr registers
      }
    }
    lappend found [list $current $registers]
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc arrival_at {iterm} {
  return [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
}

# mean late arrival at the registers of a tree
proc register_arrival {net} {
  set total 0.0
  set count 0
  foreach pair [tree_nets $net] {
    lassign $pair leaf registers
    if {!$registers} continue
    foreach iterm [$leaf getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match {*DFF*} $master] || [string match {SDF*} $master]} {
        set total [expr {$total + [arrival_at $iterm]}]
        incr count
      }
    }
  }
  return [expr {$total / $count}]
}

estimate_parasitics -placement
set_propagated_clock [all_clocks]

# the pin whose arrival a detached pin sets: the macro pin itself, or the
# macro pin behind a clock gate
proc clocked_pin {iterm} {
  if {[[$iterm getMTerm] getName] ne "CLK"} {
    return $iterm
  }
  foreach load [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      return $load
    }
  }
  error "clock gate [[$iterm getInst] getName] drives nothing"
}

# the tree net below a root whose driver is nearest to a pin, among those
# that arrive within 15 ps of a wanted time, or the one closest in time
proc net_in_time {iterm root wanted} {
  lassign [location_of $iterm] x y
  set best ""
  set best_distance inf
  set closest ""
  set closest_error inf
  foreach candidate [tree_nets $root] {
    set tree_net [lindex $candidate 0]
    set driver [driver_of $tree_net]
    set error [expr {abs([arrival_at $driver] + 3.0 - $wanted)}]
    if {$error < $closest_error} {
      set closest $tree_net
      set closest_error $error
    }
    if {$error > 15.0} continue
    lassign [location_of $driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $tree_net
      set best_distance $distance
    }
  }
  return [expr {$best ne "" ? $best : $closest}]
}

# Each detached pin joins a tree net that arrives in time: a macro with
# the registers, a clock gate one gate delay ahead of them. A second pass
# moves each pin by the error measured at its macro.
set targets [dict create]
foreach pair $detached {
  lassign $pair iterm root
  set target [register_arrival $root]
  dict set targets $iterm $target
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    set target [expr {$target - 60.0}]
  }
  $iterm connect [net_in_time $iterm $root $target]
}
estimate_parasitics -placement

foreach pair $detached {
  lassign $pair iterm root
  set error [expr {[arrival_at [clocked_pin $iterm]] - [dict get $targets $iterm]}]
  if {abs($error) > 15.0} {
    set wanted [expr {[arrival_at $iterm] - $error}]
    $iterm disconnect
    $iterm connect [net_in_time $iterm $root $wanted]
  }
}
estimate_parasitics -placement

foreach pair $detached {
  lassign $pair iterm root
  puts [format "%s/%s on %s: macro clock at %.1f ps, registers at %.1f ps" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName] \
    [arrival_at [clocked_pin $iterm]] [dict get $targets $iterm]]
}

# balance of the three domains
# Each domain's registers should see the clock at the same mean time, so
# the earlier trees get delay buffers at their roots, a few at a time, with
# the delay of one buffer measured after each round.
set roots [dict create \
  clk_core [[$block findInst clk_core_tree_root] findITerm Y] \
  clk_half [[find_inst *u_half_gate*u_icg] findITerm GCLK] \
  clk_quarter [[find_inst *u_quarter_gate*u_icg] findITerm GCLK]]
set ends $roots
set step 14.0
set added 0
for {set round 0} {$round < 4} {incr round} {
  set arrivals [dict map {clock root} $roots {register_arrival [$root getNet]}]
  puts "mean register arrival, round $round: $arrivals"
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set inserted [dict create]
  dict for {clock end} $ends {
    set count [expr {int(($latest - [dict get $arrivals $clock]) / $step)}]
    lassign [location_of $end] x y
    for {set index 0} {$index < $count} {incr index} {
      set net [$end getNet]
      set next [odb::dbNet_create $block ${clock}_delay_net_$added]
      $next setSigType CLOCK
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $next
        }
      }
      set inst [new_buffer ${clock}_delay_$added BUFx12f_ASAP7_75t_SL $net $next $x $y]
      set end [$inst findITerm Y]
      incr added
    }
    dict set ends $clock $end
    if {$count} {
      dict set inserted $clock $count
    }
  }
  if {[dict size $inserted] == 0} {
    break
  }
  estimate_parasitics -placement
  set gain 0.0
  set buffers 0
  dict for {clock count} $inserted {
    set gain [expr {$gain + [register_arrival [[dict get $roots $clock] getNet]] - [dict get $arrivals $clock]}]
    incr buffers $count
  }
  set step [expr {max(3.0, $gain / $buffers)}]
  puts "round $round: $inserted delay buffers, [format %.1f $step] ps each"
}

detailed_placement -max_displacement {1000 400}
estimate_parasitics -placement
report_clock_latency
write_db $build/4_tree.odb
