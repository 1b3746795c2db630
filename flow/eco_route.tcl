# Routes the ECO's changes.
#
# flow/eco.tcl lists in $build/eco_changed.txt every cell that it placed,
# resized or moved. The nets on those cells lose their wires and their
# global-route guides, and get new guides: the gcells of their pins, and
# the box around the pins, one gcell wider on each side, on M2 to M4 (to
# M6 for nets longer than 22 gcells).
#
# With ECO_KEEP_WIRES 1 every other net keeps its wires, and the router
# lays the changed nets among them. It leaves stored wires alone in its
# first three passes and rips up around its markers only from the fourth,
# so the route runs three passes more than ECO_ROUTE_PASSES. Run p64-7
# ran two passes this way and left 421,879 markers, all from passes that
# move no stored wire. With ECO_KEEP_WIRES 0 every signal wire is taken
# up, the other nets keep their guides, and the router lays the block
# again.
source [file join [file dirname [info script]] setup.tcl]
open_database $::env(ECO_IN)
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

set grid [$block getGCellGrid]
set grid_x [lsort -integer -unique [$grid getGridX]]
set grid_y [lsort -integer -unique [$grid getGridY]]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

# the gcell span [lo, hi) that covers lo..hi, widened by grow gcells
proc span {lines lo hi grow} {
  set first [lsearch -integer -bisect $lines $lo]
  set last [lsearch -integer -bisect $lines [expr {$hi - 1}]]
  set first [expr {max(0, $first - $grow)}]
  set last [expr {min([llength $lines] - 2, $last + $grow)}]
  return [list [lindex $lines $first] [lindex $lines [expr {$last + 1}]] [expr {$last - $first + 1}]]
}

proc routing_layer {level} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] == $level} {
      return $layer
    }
  }
  error "no routing layer at level $level"
}

# every pin of a net, as {box routing_level}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set level 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $level} {
          set level [$layer getRoutingLevel]
        }
      }
    }
    lappend pins [list [$iterm getBBox] $level]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [[$box getTechLayer] getRoutingLevel]]
      }
    }
  }
  return $pins
}

set names {}
set file [open $build/eco_changed.txt]
foreach line [split [read $file] \n] {
  if {$line ne ""} {
    dict set names $line 1
  }
}
close $file

set nets [dict create]
dict for {name _} $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}

set wires 0
if {!$::env(ECO_KEEP_WIRES)} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
set long 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
  $net clearGuides

  set pins [net_pins $net]
  set x0 [$die xMax]
  set y0 [$die yMax]
  set x1 [$die xMin]
  set y1 [$die yMin]
  set top 4
  foreach pin $pins {
    lassign $pin box level
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    set top [expr {max($top, $level)}]
  }
  lassign [span $grid_x $x0 $x1 1] gx0 gx1 nx
  lassign [span $grid_y $y0 $y1 1] gy0 gy1 ny
  if {$nx > 22 || $ny > 22} {
    set top [expr {max($top, 6)}]
    incr long
  }
  set region [odb::new_Rect $gx0 $gy0 $gx1 $gy1]

  # the pins' gcells, joined to the layer above
  foreach pin $pins {
    lassign $pin box level
    lassign [span $grid_x [$box xMin] [$box xMax] 0] px0 px1
    lassign [span $grid_y [$box yMin] [$box yMax] 0] py0 py1
    odb::dbGuide_create $net [routing_layer $level] [routing_layer [expr {$level + 1}]] \
      [odb::new_Rect $px0 $py0 $px1 $py1] 0
  }
  # the box around the pins on each layer, and its vias to the next
  for {set level 2} {$level <= $top} {incr level} {
    odb::dbGuide_create $net [routing_layer $level] [routing_layer $level] $region 0
    if {$level < $top} {
      odb::dbGuide_create $net [routing_layer $level] [routing_layer [expr {$level + 1}]] $region 0
    }
  }
}
puts "eco_route: [dict size $names] changed cells, [dict size $nets] nets given new guides ($long long), wires taken up on $wires"

detailed_route \
  -output_drc $build/reports/eco_drc.rpt \
  -droute_end_iter [expr {$::env(ECO_ROUTE_PASSES) + ($::env(ECO_KEEP_WIRES) ? 2 : -1)}] \
  -verbose 1

set fill_masters {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
global_connect

check_antennas -report_file $build/reports/eco_antenna.txt
write_db $build/5_eco.odb
