# Worst setup paths of one database on placement and on global-route
# parasitics, stage by stage, for the net-by-net comparison in
# runs/grt_gap.rst.
#   GRT_DB           database to route (default 4_cts)
#   GRT_NAME         name of the reports and databases (default grt_gap)
#   GRT_ITERATIONS   congestion iterations (default 30)
#   GRT_ADJUST       pairs of layer and share held back (default M2-M7 0.10)
#   GRT_PATHS        worst paths to write (default 200)
#   GRT_NO_PIN_ACCESS  set to skip pin access
#   GRT_ARGS         further global_route options of a trial
#   GRT_SETUP        Tcl file sourced before the route, for a trial setting
source [file join [file dirname [info script]] setup.tcl]

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set name [env_or GRT_NAME grt_gap]
set database [env_or GRT_DB 4_cts]
set path_count [env_or GRT_PATHS 200]
set reports $build/reports

open_database $database
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer share} [env_or GRT_ADJUST {M2-M7 0.10}] {
  set_global_routing_layer_adjustment $layer $share
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_box {net} {
  set xs {}
  set ys {}
  set db_net [sta::sta_to_db_net $net]
  foreach iterm [$db_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$db_net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] == 0} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::dbu)}]
}

# One line per stage of each path: the driving cell's delay from its input
# on the path, then the wire to the next pin on the path.
proc open_paths {file} {
  set out [open $file w]
  puts $out "rank\tendpoint\tslack\trequired\tlaunch\tdriver\tmaster\tcell_delay\tload\twire_delay\tfanout\twire_cap\tpin_cap\thpwl\tnet"
  return $out
}

proc write_path {out rank path_end} {
  set scene [sta::cmd_scene]
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set points [get_property $path_end points]
  set required [expr {$slack + [get_property [lindex $points end] arrival]}]
  set launch [get_property [lindex $points 0] arrival]
  set previous_arrival {}
  set previous_pin {}
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[$pin is_driver]} {
      set driver $pin
      set driver_arrival $arrival
      set driver_delay [expr {$previous_arrival eq "" ? 0 : $arrival - $previous_arrival}]
    } elseif {$previous_pin ne ""} {
      set net [$pin net]
      if {$net eq "NULL"} {
        set net [$driver net]
      }
      set net_name [get_full_name $net]
      set wire_cap [expr {[$net wire_capacitance $scene max] * 1e15}]
      set pin_cap [expr {[$net pin_capacitance $scene max] * 1e15}]
      set fanout [expr {[llength [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"]] + [llength [get_ports -quiet -of_objects [get_nets $net_name]]]}]
      set instance [$driver instance]
      set master [expr {[$driver is_top_level_port] ? "port" : [get_property $instance ref_name]}]
      puts $out [join [list $rank $endpoint [format %.1f $slack] [format %.1f $required] \
        [format %.1f $launch] [get_full_name $driver] $master [format %.1f $driver_delay] \
        [get_full_name $pin] [format %.1f [expr {$arrival - $driver_arrival}]] $fanout \
        [format %.2f $wire_cap] [format %.2f $pin_cap] [format %.1f [net_box $net]] \
        $net_name] \t]
    }
    set previous_arrival $arrival
    set previous_pin $pin
  }
}

proc worst_paths {count} {
  set path_ends [find_timing_paths -path_delay max -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
  set path_ends [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
  }}} $path_ends]
  return [lrange $path_ends 0 [expr {$count - 1}]]
}

# The same paths again, pin for pin, on the present parasitics. Each path
# is written at once, since the next search frees it.
proc write_same_paths {pin_lists file} {
  set out [open_paths $file]
  set rank 0
  foreach pins $pin_lists {
    incr rank
    set through {}
    foreach pin [lrange $pins 1 end-1] {
      lappend through -through [get_pins -quiet $pin]
    }
    set first [lindex $pins 0]
    set from [expr {[llength [get_pins -quiet $first]] ? [get_pins $first] : [get_ports $first]}]
    set last [lindex $pins end]
    set to [expr {[llength [get_pins -quiet $last]] ? [get_pins $last] : [get_ports $last]}]
    foreach path_end [find_timing_paths -path_delay max -from $from {*}$through -to $to] {
      write_path $out $rank $path_end
    }
  }
  close $out
}

proc write_worst_paths {count file} {
  set out [open_paths $file]
  set rank 0
  set pin_lists {}
  foreach path_end [worst_paths $count] {
    write_path $out [incr rank] $path_end
    set pins [list [get_full_name [get_property $path_end startpoint]]]
    foreach point [get_property $path_end points] {
      set pin [get_full_name [get_property $point pin]]
      if {$pin ne [lindex $pins end]} {
        lappend pins $pin
      }
    }
    lappend pin_lists $pins
  }
  close $out
  return $pin_lists
}

proc summary {tag} {
  puts "== $tag"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
}

# placement estimate, with the tree stage's clock wire model
set_wire_rc -clock -layer M5
estimate_parasitics -placement
summary placement
set placement_pins [write_worst_paths $path_count $reports/$name\_placement_paths.tsv]

if {[info exists ::env(GRT_SETUP)]} {
  source $::env(GRT_SETUP)
}
set start [clock seconds]
if {![info exists ::env(GRT_NO_PIN_ACCESS)]} {
  pin_access
  puts "pin access [expr {[clock seconds] - $start}] s"
  write_db $build/$name\_pin_access.odb
}
set start [clock seconds]
global_route -congestion_iterations [env_or GRT_ITERATIONS 30] -allow_congestion \
  -congestion_report_file $reports/$name\_congestion.rpt \
  -verbose {*}[env_or GRT_ARGS {}]
puts "global route [expr {[clock seconds] - $start}] s"
write_db $build/$name.odb
write_guides $reports/$name.guide

estimate_parasitics -global_routing
summary route
set route_pins [write_worst_paths $path_count $reports/$name\_route_paths.tsv]
estimate_parasitics -placement
write_same_paths $route_pins $reports/$name\_route_paths_on_placement.tsv

set nets {}
foreach file [list $reports/$name\_route_paths.tsv] {
  set in [open $file]
  gets $in
  while {[gets $in line] >= 0} {
    lappend nets [lindex [split $line \t] end]
  }
  close $in
}
report_wire_length -net [get_nets [lsort -unique $nets]] -global_route -verbose \
  -file $reports/$name\_wire_length.txt
