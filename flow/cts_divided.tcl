source [file join [file dirname [info script]] setup.tcl]
open_database 4_core
read_constraints
set_routing_layers -signal M2-M7 -clock M5-M7

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree is routed on M5 to M7, far below the platform's clock wire
# estimate of 51 ohm/um.
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] clock_cells.tcl]

# core tree and detached pins from cts.tcl
set core_net [$block findNet clk_core_tree]
set detached {}
set pins [open $build/4_core.pins]
while {[gets $pins line] >= 0} {
  lassign $line inst_name pin_name net_name
  lappend detached [list [[$block findInst $inst_name] findITerm $pin_name] [$block findNet $net_name]]
}
close $pins

# divided and ring trees
# The tree builder names its dummy loads clkload0 onwards in every session.
# With the core tree's loads in place under those names it crashed in its
# dummy load step, so they are renamed first. Leaf clusters of 40 um keep the
# leaves of these sparser trees from spreading over 130 um of wire.
foreach inst [$block getInsts] {
  if {[string match clkload* [$inst getName]]} {
    $inst rename core_[$inst getName]
  }
}
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 40 \
  -clk_nets {clk_half clk_quarter ring_clk} \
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

# root repeater
# The tree builder puts its own root buffer a stage behind the one at the
# root cells, with a single load between them. It is taken out and the root
# cell becomes a BUFx24, which drives the 140 um to the first branch in less
# time than the two stages did. Single-load buffers further down stay,
# because merging their wires costs more in wire delay than the buffer.
set loads {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set tree_root [[lindex $loads 0] getInst]
if {[llength $loads] != 1 || ![string match BUF* [[$tree_root getMaster] getName]]} {
  error "expected the tree builder's root buffer alone on clk_core_tree"
}
set output [[$tree_root findITerm Y] getNet]
foreach iterm [$output getITerms] {
  if {[$iterm getInst] ne $tree_root} {
    $iterm disconnect
    $iterm connect $core_net
  }
}
puts "root buffer removed: [$tree_root getName]"
odb::dbInst_destroy $tree_root
odb::dbNet_destroy $output
[$block findInst clk_core_tree_root] swapMaster [$db findMaster BUFx24_ASAP7_75t_SL]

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
# The arrival at the pin counts the Elmore delay of a straight M5 wire from
# the driver (0.5 x 19.3 ohm/um x 0.172 fF/um), since a tap on a far net
# arrives late by the square of its distance.
proc net_in_time {iterm root wanted} {
  lassign [location_of $iterm] x y
  set best ""
  set best_distance inf
  set closest ""
  set closest_error inf
  foreach candidate [tree_nets $root] {
    set tree_net [lindex $candidate 0]
    set driver [driver_of $tree_net]
    lassign [location_of $driver] driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($::dbu)}]
    set error [expr {abs([arrival_at $driver] + 3.0 + 0.00166 * $distance * $distance - $wanted)}]
    if {$error < $closest_error} {
      set closest $tree_net
      set closest_error $error
    }
    if {$error > 15.0} continue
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
# the delay of one buffer measured after each round. The count is rounded
# with at least 14 ps a buffer. The first buffers of a chain add only about
# 9 ps each, and counting the next round with that figure overshot
# clk_quarter by 15 ps and then delayed the whole core tree.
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
    set count [expr {round(($latest - [dict get $arrivals $clock]) / max($step, 14.0))}]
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
