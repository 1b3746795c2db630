# one corner a session, so that the fast view gets no slow arrivals
set corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] view_parasitics.tcl]
set name [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "6_final"}]
set views $::env(VIEWS)
set tag [dict get {slow SS fast FF} $::env(VIEW_CORNER)]
read_db $build/$name.odb
set parasitics [read_view_parasitics $views/vqm_placement_$tag.spef]
puts $parasitics

# The hand-off SDC sets no driver on the clock ports, which
# write_timing_model would count into every arc. Its port budgets are left
# out, as the model leaves them out. OpenSTA crashed in the timing update
# that followed the removal of a budget given with -reference_pin, or of
# the clock that it names.
set text [open $views/vqm_func.sdc]
set sdc $build/6_view_model_$tag.sdc
set out [open $sdc w]
while {[gets $text line] >= 0} {
  if {![regexp {^set_(input|output)_delay } $line]} {
    puts $out $line
  }
}
close $text
close $out
read_sdc $sdc

# write_timing_model makes arcs only to clocks defined on the block's
# pins. The divided clocks are deleted, so that clk_core reaches their
# registers through the dividing gates, and the north and south ports
# get arcs from clk_core at the edges that the gates pass.
delete_generated_clock [get_clocks {clk_half clk_quarter}]

# early and late arrival at each output
# write_timing_model gives every clock-to-output arc the late arrival
# alone. The early model moves each of those tables by the early less the
# late arrival at the port, as the graph has them before the model is
# written. The model holds no derate, so they are taken off first.
unset_timing_derate

# the graph is read directly, so the timing is brought up to date first
report_worst_slack -min -digits 1
set clocks [lmap clock [all_clocks] {get_name $clock}]
set arrival [dict create]
foreach port [get_ports -filter "direction == output" *] {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach rf {rise fall} {
    foreach delay {min max} {
      set paths [$vertex path_iterator $rf $delay]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [$path tag] -> clock edge] || $clock ni $clocks} {
          continue
        }
        set edge [expr {$edge eq "^" ? "rise" : "fall"}]
        set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $edge])}]
        set key [list [get_full_name $port] $clock $edge $rf $delay]
        if {![dict exists $arrival $key]
            || ($delay eq "max" && $time > [dict get $arrival $key])
            || ($delay eq "min" && $time < [dict get $arrival $key])} {
          dict set arrival $key $time
        }
      }
      $paths finish
    }
  }
}

write_timing_model -library_name vqm_func_$tag -cell_name vqm $views/vqm_func_$tag.lib

# early model
# Same library and cell apart from the library's name, so that a timer
# can read the two as the late and early views of one cell.
set text [open $views/vqm_func_$tag.lib]
set out [open $views/vqm_func_${tag}_early.lib w]
set pin ""
set table ""
set arcs 0
set moved 0
set largest 0.0
while {[gets $text line] >= 0} {
  if {[regexp {^library \(} $line]} {
    set line "library (vqm_func_${tag}_early) \{"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
    set table ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    incr arcs [expr {$type in {rising_edge falling_edge}}]
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
  } elseif {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail] && $table ne ""} {
    if {$type in {rising_edge falling_edge}} {
      set edge [dict get {rising_edge rise falling_edge fall} $type]
      set early [list $pin $related $edge $table min]
      set late [list $pin $related $edge $table max]
      if {![dict exists $arrival $early] || ![dict exists $arrival $late]} {
        error "no early and late arrival for the arc from $related to $pin ($table)"
      }
      set shift [expr {[dict get $arrival $early] - [dict get $arrival $late]}]
      set values [join [lmap value [split $values ,] {format %.5f [expr {$value + $shift}]}] ,]
      set line "$head$values$tail"
      incr moved
      set largest [expr {max($largest, -$shift)}]
    }
    set table ""
  }
  puts $out $line
}
close $text
close $out
if {$moved != 2 * $arcs} {
  error "$moved tables moved for $arcs clock-to-output arcs"
}
puts [format "wrote %s: %d clock-to-output tables, up to %.1f ps earlier" \
  $views/vqm_func_${tag}_early.lib $moved $largest]
