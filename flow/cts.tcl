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

source [file join [file dirname [info script]] clock_cells.tcl]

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

# core tree
# SLVT buffers and leaf clusters of up to 30 registers keep the tree
# shallow. The short net from the pin to the root cells gets no tree.
# The divided and ring trees follow in cts_divided.tcl, in a session of
# their own, because a second call of the tree builder in one session
# fails (CTS-0065). The clock net repair is left to that call, since
# buffers it puts on the divided clock nets here make the second call skip
# them (CTS-0105).
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 60 \
  -clk_nets clk_core_tree

# detached pins, joined to the trees in cts_divided.tcl
set pins [open $build/4_core.pins w]
foreach pair $detached {
  lassign $pair iterm net
  puts $pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
}
close $pins
write_db $build/4_core.odb
